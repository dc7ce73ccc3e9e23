#!/usr/bin/env python3
"""Timing of a hand-off folder in a fresh session, against its sign-off report"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+)(?: \(([^)]*)\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)\s*$")
SESSION = """\
foreach file {{{libraries}}} {{
    read_liberty $file
}}
read_verilog {netlist}
link_design {top}
read_sdc {constraints}
read_spef {parasitics}
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 > {work}/setup_ends.rpt
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 > {work}/hold_ends.rpt
report_checks -path_delay max -digits 4 > {work}/setup.rpt
report_checks -path_delay min -digits 4 > {work}/hold.rpt
puts "session finished"
"""


def worst_ends(path):
    """Worst slack in ps at output ports and at every other end, and the ends timed"""
    worst = {"port": None, "register": None}
    ends = set()
    for line in path.read_text().splitlines():
        match = ENDPOINT.match(line)
        if not match:
            continue
        ends.add(match.group(1))
        kind = "port" if match.group(2) == "output" else "register"
        slack = float(match.group(3))
        if worst[kind] is None or slack < worst[kind]:
            worst[kind] = slack
    return worst, len(ends)


def constraints_file(folder, top, mode, corner):
    """The folder's constraints of one mode at one corner"""
    return folder / f"{top}_{mode}_{corner}.sdc"


def session(command, work, libraries, folder, mode, corner, top):
    """Run one session, giving the worst setup and hold slack by kind of end"""
    work.mkdir(parents=True, exist_ok=True)
    script = work / "session.tcl"
    constraints = constraints_file(folder, top, mode, corner)
    script.write_text(SESSION.format(
        libraries=" ".join(str(file) for file in libraries), netlist=folder / f"{top}.v", top=top,
        constraints=constraints, parasitics=folder / f"{top}.spef", work=work.resolve()))
    log = work / "session.log"
    with log.open("w") as channel:
        result = subprocess.run(f"{command} {script}", shell=True, stdout=channel, stderr=subprocess.STDOUT)
    text = log.read_text()
    problems = [line for line in text.splitlines()
                if re.search(r"\berror\b", line, re.I) or (constraints.name in line and "warning" in line.lower())]
    if result.returncode != 0 or "session finished" not in text or problems:
        raise RuntimeError(f"the session in {work} failed (exit {result.returncode}): "
                           + ("; ".join(problem[:160] for problem in problems[:3]) or f"see {log}"))
    setup, ends = worst_ends(work / "setup_ends.rpt")
    hold, _ = worst_ends(work / "hold_ends.rpt")
    return {"setup": setup, "hold": hold, "ends": ends}


def signed_off(report, mode, corner):
    """Figures and items of sign-off in ps"""
    tag = corner.upper()
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    found = {}
    for check in ("setup", "hold"):
        name = f"{check}_slack_{mode}_{tag}_ns"
        if name not in figures:
            raise KeyError(f"report.json has no figure {name}")
        found[check] = {"figure": figures[name] * 1000.0}
        for kind, item in (("register", f"{check}/{mode}/{tag}"), ("port", f"output_{check}/{mode}/{tag}")):
            if item in items:
                found[check][kind] = float(items[item].split()[0]) * 1000.0
    return found


def periods(constraints):
    found = {}
    for line in constraints.read_text().splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the hand-off folder")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json")
    parser.add_argument("--liberty", type=Path, required=True, help="folder of the Liberty lists by corner")
    parser.add_argument("--modes", nargs="+", required=True, help="modes, the main one first")
    parser.add_argument("--corners", nargs="+", required=True, help="corners, each with constraints of its own")
    parser.add_argument("--top", default="quartzite_sgm")
    parser.add_argument("--bound", type=float, default=3.0, help="largest difference in ps")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        parser.error("give the timing session's command after --")
    args = parser.parse_args(words[:words.index("--")])
    command = " ".join(words[words.index("--") + 1:])
    report = json.loads(args.report.read_text())
    failures = []

    # Check the periods of the main mode at every corner
    main_mode = args.modes[0]
    for corner in args.corners:
        constraints = constraints_file(args.folder, args.top, main_mode, corner)
        found = periods(constraints)
        if not found:
            failures.append(f"{constraints.name} creates no clock")
        for clock, period in found.items():
            figure = report["figures"].get(f"period_{clock}_ns")
            if figure is None:
                failures.append(f"report.json gives no period for {clock}")
            elif abs(figure * 1000.0 - period) > 0.01:
                failures.append(f"{clock} is timed at {period} ps in {constraints.name}, and sign-off timed it at "
                                f"{figure * 1000.0} ps")
            else:
                print(f"handoff_timing: {clock} at {period:g} ps in {main_mode} at {corner}, as signed off")

    # Time every mode and corner with both sets of Liberty
    # The kit's own files stop the clock at the gates in the shift mode, so only the files
    # that sign-off times with are held to the bound there.
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                reference = signed_off(report, mode, corner)
            except KeyError as error:
                failures.append(str(error).strip("'\""))
                continue
            fresh = {}
            for libraries in ("signoff", "kit"):
                files = (args.liberty / f"{libraries}_{corner}.txt").read_text().split()
                print(f"handoff_timing: {mode} at {corner} with the {libraries} Liberty")
                try:
                    fresh[libraries] = session(command, args.work / f"{mode}_{corner}_{libraries}",
                                               files, args.folder, mode, corner, args.top)
                    print(f"handoff_timing: {fresh[libraries]['ends']} ends timed for setup")
                except RuntimeError as error:
                    failures.append(str(error))
                    fresh[libraries] = None
            for check in ("setup", "hold"):
                for kind in ("figure", "register", "port"):
                    if kind not in reference[check]:
                        continue
                    row = {"mode": mode, "corner": corner, "check": check, "ends": kind,
                           "reference": reference[check][kind],
                           "ends_timed": {name: result["ends"] if result else None
                                          for name, result in fresh.items()}}
                    for libraries in ("signoff", "kit"):
                        ends = fresh[libraries][check] if fresh[libraries] else {}
                        values = [value for value in ends.values() if value is not None]
                        value = min(values) if kind == "figure" and values else ends.get(kind)
                        row[libraries] = value
                        bounded = libraries == "signoff" or mode == main_mode
                        if value is None:
                            if bounded:
                                failures.append(f"{mode} {corner} {check} {kind}: no slack from the {libraries} Liberty")
                        elif bounded and abs(value - row["reference"]) > args.bound:
                            failures.append(f"{mode} {corner} {check} {kind}: {value:.2f} ps with the {libraries} "
                                            f"Liberty, {row['reference']:.2f} ps in sign-off")
                    rows.append(row)

    # Write the table
    def cell(value, base):
        if value is None:
            return "-\t-"
        return f"{value:.2f}\t{value - base:+.2f}"
    lines = ["mode\tcorner\tcheck\tends\tsignoff_ps\tfresh_ps\tdifference_ps\tkit_ps\tkit_difference_ps"
             "\tends_timed\tkit_ends_timed"]
    print(f"handoff_timing: slack in ps, sign-off against a fresh session (bound {args.bound:g} ps)")
    print(f"  {'mode':6} {'corner':6} {'check':6} {'ends':9} {'sign-off':>9} {'fresh':>9} {'diff':>7} {'kit':>9} {'diff':>7}")
    for row in rows:
        lines.append(f"{row['mode']}\t{row['corner']}\t{row['check']}\t{row['ends']}\t{row['reference']:.2f}\t"
                     f"{cell(row['signoff'], row['reference'])}\t{cell(row['kit'], row['reference'])}\t"
                     f"{row['ends_timed']['signoff']}\t{row['ends_timed']['kit']}")
        columns = []
        for libraries in ("signoff", "kit"):
            value = row[libraries]
            columns.append("        -       -" if value is None else f"{value:9.2f} {value - row['reference']:+7.2f}")
        print(f"  {row['mode']:6} {row['corner']:6} {row['check']:6} {row['ends']:9} {row['reference']:9.2f} "
              f"{columns[0]} {columns[1]}")
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines) + "\n")

    if failures:
        for failure in failures:
            print(f"handoff_timing: {failure}")
        print(f"handoff_timing: FAILED, {len(failures)} differences over {args.bound:g} ps or failed sessions")
        return 1
    print(f"handoff_timing: passed, every bounded slack within {args.bound:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
