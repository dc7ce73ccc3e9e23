#!/usr/bin/env python3
"""Equivalence job folder"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def strip_ports(text, top, ports):
    """Turn the named output ports of the top into plain wires."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"prepare: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"prepare: the netlist has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"prepare: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the job's folder, a real path")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", help="the synthesis stages, as hints")
    parser.add_argument("--remove", nargs="*", default=[], help="output ports that the reference lacks")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=[], help="physical cells without logic")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # Refuse a folder reached through a link
    folder = Path(args.folder)
    if folder.resolve() != folder.absolute():
        sys.exit(f"prepare: {folder} lies behind a symbolic link; give its real path")
    inputs = folder / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    if not (inputs / "ref.v").is_file() or not (inputs / "ref.v.boxes").is_file():
        sys.exit(f"prepare: write the reference to {inputs}/ref.v first")

    # Copy the netlist without the scan outputs
    netlist = Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(strip_ports(netlist, args.top, args.remove))
    print(f"prepare: {args.netlist} copied without {' '.join(args.remove) or 'any port'}")

    # Copy the stages, which eqcheck won't read through a link
    hints = []
    if args.stages:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.stages, inputs / "stages", symlinks=False)
        hints = ["inputs/stages"]

    # Write the job
    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    # Two clocks need the pulse rule off; glitches and crossings are then left to the crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.ignore:
        lines.append(f"ignored_cells: {listed(args.ignore)}")
    if hints:
        lines.append(f"hints: {listed(hints)}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"prepare: wrote {folder}/job.yaml")


if __name__ == "__main__":
    main()
