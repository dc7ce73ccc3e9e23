#!/usr/bin/env python3
"""Threshold flavours of the standard cells"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import FLAVOUR, Netlist, NetlistError  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fillers", "DECAP": "decaps"}


def def_masters(path):
    """Masters of the COMPONENTS section of a DEF"""
    masters = []
    declared = None
    inside = False
    statement = ""
    first_line = 0
    component = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+[^+;]+)*)\s*;")
    attribute = re.compile(r"(SOURCE\s+(NETLIST|DIST|USER|TIMING)|(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+F?[NSEW]"
                           r"|UNPLACED|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+|MASKSHIFT\s+\d+"
                           r"|HALO(\s+SOFT)?(\s+-?\d+){4}|ROUTEHALO\s+\d+\s+\S+\s+\S+|PROPERTY(\s+\S+\s+\S+)+)")
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not inside:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;$", text)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise NetlistError(f"{path}:{first_line}: component not closed")
                inside = False
                break
            if not text or text.startswith("#"):
                continue
            if not statement:
                first_line = number
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            found = component.fullmatch(statement)
            attributes = found.group(3).split("+")[1:] if found else []
            if not found or not all(attribute.fullmatch(item.strip()) for item in attributes):
                raise NetlistError(f"{path}:{first_line}: component not understood: {statement[:80]}")
            masters.append(found.group(2))
            statement = ""
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if inside:
        raise NetlistError(f"{path}: COMPONENTS section has no end")
    if len(masters) != declared:
        raise NetlistError(f"{path}: COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF")
    parser.add_argument("--design", default="design.json", help="design.json, for the macro names")
    parser.add_argument("--slvt-limit", type=float, required=True, help="highest SLVT share in percent")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # Read the masters
    print(f"vt: reading {args.layout}")
    macros = set(json.loads(Path(args.design).read_text()).get("macros") or [])
    try:
        if args.layout.endswith(".def"):
            masters = def_masters(args.layout)
        else:
            masters = [instance[0] for instance in Netlist(args.layout).instances]
    except (NetlistError, OSError) as error:
        sys.exit(f"vt: FAILED, {error}")

    # Sort them by flavour
    counts = Counter()
    skipped = Counter()
    unknown = Counter()
    for master in masters:
        found = FLAVOUR.match(master)
        if master in macros:
            skipped["macros"] += 1
        elif not found:
            unknown[master] += 1
        elif found["base"].startswith(tuple(PHYSICAL)):
            skipped[next(label for prefix, label in PHYSICAL.items() if found["base"].startswith(prefix))] += 1
        else:
            counts[FLAVOURS[found["flavour"]]] += 1

    total = sum(counts.values())
    print(f"{'flavour':<8}  {'cells':>7}  {'share':>6}")
    for flavour in FLAVOURS.values():
        share = 100.0 * counts[flavour] / total if total else 0.0
        print(f"{flavour:<8}  {counts[flavour]:>7}  {share:>5.1f}%")
    print(f"{'total':<8}  {total:>7}")
    print(f"vt: not counted: {', '.join(f'{count} {name}' for name, count in sorted(skipped.items())) or 'nothing'}")

    # Judge
    failures = []
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5))
        failures.append(f"{sum(unknown.values())} cells of unknown flavour: {listed}")
    if total == 0:
        failures.append("no standard cells found")
    elif 100.0 * counts["SLVT"] / total > args.slvt_limit:
        failures.append(f"SLVT is {100.0 * counts['SLVT'] / total:.1f}% of cells, over the limit of {args.slvt_limit:g}%")
    if failures:
        for failure in failures:
            print(f"vt: {failure}")
        sys.exit("vt: FAILED")
    print(f"vt: passed, SLVT {100.0 * counts['SLVT'] / total:.1f}% within {args.slvt_limit:g}%")


if __name__ == "__main__":
    main()
