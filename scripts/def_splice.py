#!/usr/bin/env python3
"""Splice routed nets into a DEF"""

import argparse
import re
import sys


def net_entries(path):
    """Entries of the NETS section by net name, and the file's lines"""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            start = index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            name = None
    return lines, entries


def split_entry(text):
    """Head of an entry (name, pins, attributes) and its routing statements"""
    body = text.rstrip().rstrip(";").rstrip()
    match = re.search(r"\+ ROUTED\b", body)
    if not match:
        return body, []
    head = body[:match.start()].rstrip()
    routing = body[match.end():]
    if re.search(r"\n\s*\+ ", routing):
        raise SystemExit("def splice: an attribute follows the routing, which this script does not handle")
    statements = [statement.strip() for statement in re.split(r"\n\s*NEW\b", routing)]
    return head, [statement for statement in statements if statement]


def join_entry(head, statements):
    if not statements:
        return head + " ;\n"
    text = head + "\n      + ROUTED " + statements[0]
    for statement in statements[1:]:
        text += "\n      NEW " + statement
    return text + " ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF whose other nets are kept")
    parser.add_argument("routed", help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="changed nets: name, then new, rerouted or extended")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    changed = {}
    with open(args.nets) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or fields[1] not in ("new", "rerouted", "extended"):
                sys.exit(f"def splice: unparsed line in {args.nets}: {line.rstrip()}")
            changed[fields[0]] = fields[1]
    print(f"def splice: {len(changed)} changed nets from {args.routed} into {args.base}", flush=True)

    base_lines, base_entries = net_entries(args.base)
    routed_lines, routed_entries = net_entries(args.routed)

    # Take each changed net's routing from the routed session
    # A new or rerouted net takes it whole. An extended net keeps its old routing and adds
    # the new branches, and keeps its own pin list, since the session dropped the old pins.
    replacements = {}
    added = 0
    for name, kind in changed.items():
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"def splice: net {name} is missing from one of the files")
        base_head, base_routing = split_entry("".join(base_lines[slice(*base_entries[name])]))
        routed_head, routed_routing = split_entry("".join(routed_lines[slice(*routed_entries[name])]))
        if not routed_routing:
            sys.exit(f"def splice: the session left net {name} unrouted")
        if kind == "extended":
            if not base_routing:
                sys.exit(f"def splice: extended net {name} has no old routing")
            statements = base_routing + routed_routing
        else:
            if base_routing:
                sys.exit(f"def splice: {kind} net {name} still has old routing")
            if re.sub(r"\s+", " ", base_head) != re.sub(r"\s+", " ", routed_head):
                sys.exit(f"def splice: net {name} has other pins in the two files")
            statements = routed_routing
        replacements[base_entries[name][0]] = (base_entries[name][1], join_entry(base_head, statements))
        added += len(routed_routing)

    with open(args.output, "w") as handle:
        index = 0
        while index < len(base_lines):
            if index in replacements:
                end, text = replacements[index]
                handle.write(text)
                index = end
            else:
                handle.write(base_lines[index])
                index += 1
    print(f"def splice: {added} routing statements spliced into {args.output}")


if __name__ == "__main__":
    main()
