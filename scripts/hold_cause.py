#!/usr/bin/env python3
"""Hold-buffer ends of a layout grouped by the registers that launch and capture them

Reads the ends.tsv that scripts/hold_cause.tcl writes and prints, for each group of
launching and capturing registers (bit indices taken out), the ends, the hold buffers on
their worst paths, and the mean early launch and late capture clock arrivals, the skew
between them, the hold time, the delay of the data path without the hold buffers, the
delay the buffers add and the slack left. A row that cannot be read stops the script.
"""

import argparse
import collections
import csv
import re
import sys

COLUMNS = ["end", "cell", "start", "endpoint", "launch_early", "capture_late", "skew", "hold_time",
           "hold_buffer_delay", "buffers", "slack"]
FIGURES = ["launch_early", "capture_late", "skew", "hold_time", "data", "hold_buffer_delay", "slack"]


def group(name):
    """A register or port name without bit indices, cell suffixes or pin"""
    name = name.replace("\\", "")
    name = re.sub(r"/[^/]+$", "", name) if "/" in name else name
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def read_ends(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                values = {key: float(row[key]) for key in COLUMNS[4:]}
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: a figure is missing or not a number: {row}")
            # Data arrival less the launch and the buffers: the path's own delay
            arrival = values["slack"] + values["capture_late"] + values["hold_time"]
            values["data"] = arrival - values["launch_early"] - values["hold_buffer_delay"]
            values["start"] = group(row["start"])
            values["endpoint"] = group(row["endpoint"])
            rows.append(values)
    if not rows:
        raise ValueError(f"{path}: no ends")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ends", help="ends.tsv of scripts/hold_cause.tcl")
    parser.add_argument("--top", type=int, default=15, help="groups to print, the most buffers first")
    args = parser.parse_args()
    try:
        rows = read_ends(args.ends)
    except (OSError, ValueError) as error:
        print(f"hold-cause: {error}", file=sys.stderr)
        return 1
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["start"], row["endpoint"])].append(row)
    total = sum(row["buffers"] for row in rows)
    print(f"hold-cause: {args.ends}, {len(rows)} ends, {total:.0f} hold buffers on their worst paths")
    header = ["ends", "buffers"] + FIGURES
    print(f"  {'launch -> capture':<78s} " + " ".join(f"{name[:8]:>8s}" for name in header))
    ranked = sorted(groups.items(), key=lambda item: -sum(row["buffers"] for row in item[1]))
    for (start, end), members in ranked[:args.top]:
        means = [sum(row[name] for row in members) / len(members) for name in FIGURES]
        label = f"{start} -> {end}"
        print(f"  {label[:78]:<78s} {len(members):8d} {sum(row['buffers'] for row in members):8.0f} "
              + " ".join(f"{value:8.1f}" for value in means))
    return 0


if __name__ == "__main__":
    sys.exit(main())
