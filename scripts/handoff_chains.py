#!/usr/bin/env python3
"""Scan chain list of a hand-off, traced again through the netlist"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
PASSING = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path, top):
    """Scan flops, and the sinks of each net through cells that pass a scan bit"""
    text = path.read_text()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise ValueError(f"{path} has no module {top}")
    body = text[start.end():text.find("endmodule", start.end())]
    alias = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
    sinks = defaultdict(list)
    flops = {}
    for master, name, pins in INSTANCE.findall(body):
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
        name = plain(name)
        if SCAN_FLOP.fullmatch(master):
            flops[name] = connections
            if "SI" in connections:
                sinks[connections["SI"]].append(("flop", name, 0))
        elif PASSING.fullmatch(master) and "A" in connections and "Y" in connections:
            inverting = 1 if master.startswith(("INV", "CKINV")) else 0
            sinks[connections["A"]].append(("cell", connections["Y"], inverting))
    for port, net in alias.items():
        sinks[net].append(("port", port, 0))
    return flops, sinks


def successors(net, sinks, ports):
    """Flops and scan outputs that a net reaches, with the inverters on the way"""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            found.append(("port", current, inversions))
        for kind, target, inverting in sinks.get(current, []):
            if kind == "cell":
                frontier.append((target, inversions + inverting))
            elif kind == "port" and target in ports:
                found.append(("port", target, inversions))
            else:
                found.append((kind, target, inversions))
    return found


def trace(flops, sinks, chains):
    """Each chain from scan_in[i] as (flop, inverted) pairs"""
    outputs = {f"scan_out[{bit}]" for bit in range(chains)}
    traced = {}
    for bit in range(chains):
        chain = []
        found = successors(f"scan_in[{bit}]", sinks, outputs)
        while True:
            if len(found) != 1:
                raise ValueError(f"chain {bit}: {len(found)} successors after position {len(chain)}")
            kind, target, inversions = found[0]
            if chain:
                chain[-1] = (chain[-1][0], (inversions + 1) % 2)
            if kind == "port":
                if target != f"scan_out[{bit}]":
                    raise ValueError(f"chain {bit} ends on {target}")
                break
            if any(flop == target for flop, _ in chain) or len(chain) > len(flops):
                raise ValueError(f"chain {bit} comes back to {target}")
            chain.append((target, None))
            found = successors(flops[target].get("QN", ""), sinks, outputs)
        traced[bit] = chain
    return traced


def read_list(path):
    """{chain: (clock, [(flop, inverted)])} in position order"""
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["#", "chain", "clock", "position", "flop", "inverted"]:
        raise ValueError(f"{path}: the first line is not '# chain clock position flop inverted'")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 5 or not (words[0].isdigit() and words[2].isdigit() and words[4] in ("0", "1")):
            raise ValueError(f"{path}, line {number}: '{line}' is no chain, clock, position, flop and inversion")
        chain, clock, position, flop, inverted = int(words[0]), words[1], int(words[2]), words[3], int(words[4])
        entry = chains.setdefault(chain, (clock, []))
        if entry[0] != clock:
            raise ValueError(f"{path}, line {number}: chain {chain} was on {entry[0]}")
        if position != len(entry[1]) + 1:
            raise ValueError(f"{path}, line {number}: position {position} of chain {chain} follows {len(entry[1])}")
        entry[1].append((flop, inverted))
    return chains


def write_list(path, traced, clocks, netlist):
    """Chain list in the layout flow's format, from the chains as traced"""
    lines = ["# chain clock position flop inverted"]
    for bit, chain in sorted(traced.items()):
        for position, (flop, inverted) in enumerate(chain, start=1):
            lines.append(f"{bit} {clocks[bit]} {position} {flop} {inverted}")
    path.write_text("\n".join(lines) + "\n")
    print(f"handoff_chains: wrote {path}, traced through {netlist}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_list", type=Path)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="quartzite_sgm")
    parser.add_argument("--clocks", required=True, help="chains by clock, as core_clk:7,reg_clk:1")
    parser.add_argument("--write", action="store_true", help="write the list as traced, then check it")
    args = parser.parse_args()

    print(f"handoff_chains: {args.chain_list} against {args.netlist}")
    problems = []
    expected = []
    for entry in args.clocks.split(","):
        clock, count = entry.split(":")
        expected += [clock] * int(count)
    try:
        flops, sinks = read_netlist(args.netlist, args.top)
        traced = trace(flops, sinks, len(expected))
        if args.write:
            write_list(args.chain_list, traced, expected, args.netlist)
        listed = read_list(args.chain_list)
    except ValueError as error:
        print(f"handoff_chains: FAILED, {error}")
        return 1

    # Compare order, inversion and clock of every chain
    if sorted(listed) != list(range(len(expected))):
        problems.append(f"the list holds chains {sorted(listed)}, and the netlist {len(expected)} from 0")
    for bit, chain in traced.items():
        clock, entries = listed.get(bit, ("", []))
        if clock != expected[bit]:
            problems.append(f"chain {bit} is listed on '{clock}', and runs on {expected[bit]}")
        if entries != chain:
            first = next((index for index, (a, b) in enumerate(zip(entries, chain)) if a != b),
                         min(len(entries), len(chain)))
            problems.append(f"chain {bit}: {len(entries)} flops listed, {len(chain)} traced, "
                            f"first difference at position {first + 1}")
        print(f"handoff_chains: chain {bit} on {expected[bit]}, {len(chain)} flops, "
              f"{sum(inverted for _, inverted in chain)} passing their bit inverted")
    on_chains = {flop for chain in traced.values() for flop, _ in chain}
    off_chains = sorted(set(flops) - on_chains)
    if off_chains:
        problems.append(f"{len(off_chains)} scan flops are on no chain, first {off_chains[0]}")

    if problems:
        for problem in problems:
            print(f"handoff_chains: {problem}")
        print(f"handoff_chains: FAILED, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
        return 1
    print(f"handoff_chains: passed, {len(traced)} chains of {len(on_chains)} flops as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
