#!/usr/bin/env python3
"""Clock tree insertion delay and skew of the final layouts"""

import argparse
import csv
import json
import os
import statistics
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "clock_tree.tcl"
COLUMNS = ["clock", "mode", "corner", "sinks", "srams", "gated", "min", "mean", "max", "max_bound", "skew",
           "skew_bound", "sram_min", "sram_max", "timer_setup_skew", "timer_hold_skew", "verdict",
           "latest_pin", "latest_kind", "latest_buffer", "latest_gates",
           "earliest_pin", "earliest_kind", "earliest_buffer", "earliest_gates"]
SHOWN = ["sinks", "srams", "min", "mean", "max", "max_bound", "skew", "skew_bound", "sram_min", "sram_max"]
HEADINGS = ["sinks", "srams", "min", "mean", "max", "bound", "skew", "bound", "SRAM min", "SRAM max"]
PROBLEMS_SHOWN = 5


def pairs(items, name, convert=str):
    found = {}
    for item in items:
        key, separator, value = item.partition(":")
        if not separator or not key or not value:
            sys.exit(f"clock-tree: FAILED, {name} {item!r} is not KEY:VALUE")
        found[key.lower()] = convert(value)
    return found


def read_tsv(path):
    with open(path, newline="") as table:
        return list(csv.DictReader(table, delimiter="\t"))


def run_session(router, environment, folder, timeout):
    """Run one mode and corner; return its sinks, clocks and problems, or why it has none"""
    # Take leading NAME=VALUE words into the environment, as the shell does for a make command
    environment = dict(environment)
    while router and "=" in router[0] and router[0].split("=", 1)[0].isidentifier():
        name, value = router[0].split("=", 1)
        environment[name] = value
        router = router[1:]

    folder.mkdir(parents=True, exist_ok=True)
    for name in ("sinks.tsv", "clocks.tsv", "problems.txt"):
        (folder / name).unlink(missing_ok=True)
    log = folder / "session.log"
    with open(log, "w") as output:
        try:
            result = subprocess.run(router + [str(SCRIPT)], env={**os.environ, **environment},
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"no result within {timeout} s, log in {log}"
    if result.returncode != 0:
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        reason = next((line for line in reversed(lines) if "clock tree:" in line or "Error" in line),
                      lines[-1] if lines else "no output")
        return None, f"session ended with {result.returncode} ({reason}), log in {log}"
    if not all((folder / name).exists() for name in ("sinks.tsv", "clocks.tsv", "problems.txt")):
        return None, f"session ended before its arrivals were written, log in {log}"
    found = [line for line in (folder / "problems.txt").read_text().splitlines() if line.strip()]
    return (read_tsv(folder / "sinks.tsv"), read_tsv(folder / "clocks.tsv"), found), None


def arrival(sink):
    """Arrival midway between the early and the late latency, as the port budgets count it"""
    return (float(sink["late"]) + float(sink["early"])) / 2


def timer(value):
    return f"{float(value):.1f}" if value != "-" else "-"


def describe(sink):
    kind = "SRAM" if sink["kind"] == "sram" else "register"
    gates = f"behind {sink['gates']}" if sink["gates"] != "-" else "no gate"
    return f"{sink['pin']} ({kind}, {arrival(sink):.1f} ps, from {sink['buffer']} {sink['buffer_cell']}, {gates})"


def judge(clock, sinks, period, skew_limit, latency_share, sram_lead, problem_count):
    """One row of the table, and the lines that tell a figure over its bound"""
    registers = [sink for sink in sinks if sink["kind"] != "sram"] or sinks
    srams = [sink for sink in sinks if sink["kind"] == "sram"]
    arrivals = [arrival(sink) for sink in sinks]
    register_arrivals = [arrival(sink) for sink in registers]
    latest = max(registers, key=lambda sink: arrival(sink))
    earliest = min(registers, key=lambda sink: arrival(sink))
    max_bound = latency_share / 100.0 * period
    skew = max(register_arrivals) - min(register_arrivals)
    over = [name for name, value, bound in (("insertion", max(arrivals), max_bound), ("skew", skew, skew_limit))
            if value > bound]

    # Hold the SRAM pins between the registers' latest arrival and a lead on their earliest
    sram_low = min(register_arrivals) - sram_lead
    sram_high = max(register_arrivals)
    outside = [sink for sink in srams if not sram_low <= arrival(sink) <= sram_high]
    if outside:
        over.append(f"{len(outside)} SRAM pins outside {sram_low:.1f} to {sram_high:.1f} ps")
    reasons = over + ([f"{problem_count} problems"] if problem_count else [])
    sram_arrivals = [arrival(sink) for sink in srams]
    row = {
        "clock": clock["clock"], "sinks": len(sinks), "srams": len(srams),
        "gated": sum(sink["gates"] != "-" for sink in sinks),
        "min": f"{min(arrivals):.1f}", "mean": f"{statistics.fmean(register_arrivals):.1f}", "max": f"{max(arrivals):.1f}",
        "max_bound": f"{max_bound:.1f}", "skew": f"{skew:.1f}", "skew_bound": f"{skew_limit:.1f}",
        "sram_min": f"{min(sram_arrivals):.1f}" if srams else "-", "sram_max": f"{max(sram_arrivals):.1f}" if srams else "-",
        "timer_setup_skew": timer(clock["setup_skew"]), "timer_hold_skew": timer(clock["hold_skew"]),
        "verdict": f"FAIL ({', '.join(reasons)})" if reasons else "pass",
    }
    for side, sink in (("latest", latest), ("earliest", earliest)):
        row.update({f"{side}_pin": sink["pin"], f"{side}_kind": sink["kind"],
                    f"{side}_buffer": f"{sink['buffer']} {sink['buffer_cell']}", f"{side}_gates": sink["gates"]})
    failure = []
    if over:
        failure = [f"{clock['clock']} {' and '.join(over)}, max {max(arrivals):.1f} of {max_bound:.1f} ps,"
                   f" register skew {skew:.1f} of {skew_limit:.1f} ps",
                   f"{clock['clock']} latest register {describe(latest)}",
                   f"{clock['clock']} earliest register {describe(earliest)}"]
        failure += [f"{clock['clock']} {describe(sink)}" for sink in outside]
    return row, failure


def print_table(revision, layout, rows, path):
    print(f"\nclock-tree: {revision}, {layout}, arrivals of the rising edge in ps, midway between early and late")
    print(f"{'clock':<9} {'mode':<6} {'corner':<6} " + " ".join(f"{heading:>{max(6, len(heading))}}" for heading in HEADINGS)
          + "  verdict")
    for row in rows:
        cells = " ".join(f"{row.get(column, '-'):>{max(6, len(heading))}}" for column, heading in zip(SHOWN, HEADINGS))
        print(f"{row['clock']:<9} {row['mode']:<6} {row['corner']:<6} {cells}  {row['verdict']}")
    print(f"clock-tree: table in {path}. Skew is that of the registers; the SRAM pins are held apart.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True, metavar="NAME:LAYOUT:PARASITICS:PERIOD[:SETTINGS]",
                        help="revision, layout (.odb or .def), folder of the corners' SPEF files, core_clk period in ps, "
                             "and a derivative's settings files, comma-separated")
    parser.add_argument("--mode", action="append", required=True, metavar="MODE:SDC", help="mode and its constraints")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff", "tt"])
    parser.add_argument("--skew-limit", nargs="+", required=True, metavar="CORNER:PS", help="largest global skew by corner")
    parser.add_argument("--latency-share", type=float, required=True,
                        help="largest insertion delay, in percent of the clock's functional period")
    parser.add_argument("--sram-lead", type=float, required=True,
                        help="largest lead of an SRAM clock pin on the earliest register, in ps")
    parser.add_argument("--functional-mode", default="func", help="mode whose periods set the insertion bound")
    parser.add_argument("--design", default="design.json", help="design.json, for the clock ports")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--fault", choices=["sram-on-root"], help="measure a copy with one SRAM clock pin on the clock root")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("router", nargs="+", help="router command line, after --")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    modes = pairs(args.mode, "mode")
    skew_limits = pairs(args.skew_limit, "skew limit", float)
    corners = [corner.lower() for corner in args.corners]
    unbounded = [corner for corner in corners if corner not in skew_limits]
    if unbounded:
        sys.exit(f"clock-tree: FAILED, no skew limit for {', '.join(unbounded)}")
    if args.functional_mode not in modes:
        sys.exit(f"clock-tree: FAILED, the functional mode {args.functional_mode} is not given")
    ports = [clock["port"] for clock in json.loads(Path(args.design).read_text())["clocks"]]
    order = [args.functional_mode] + [mode for mode in modes if mode != args.functional_mode]
    out = Path(args.out)
    failures = []

    for entry in args.layout:
        fields = entry.split(":")
        if len(fields) not in (4, 5):
            sys.exit(f"clock-tree: FAILED, layout {entry!r} is not NAME:LAYOUT:PARASITICS:PERIOD[:SETTINGS]")
        revision, layout, parasitics, period = fields[:4]
        settings = fields[4].split(",") if len(fields) == 5 else []
        missing = [name for name in settings if not Path(name).is_file()]
        if missing:
            sys.exit(f"clock-tree: FAILED, settings of {revision} are missing: {' '.join(missing)}")
        folder = out / revision
        rows = []
        periods = {}

        # Measure each mode and corner in a session of its own
        # With several corners in one session, the latencies of one corner mix into another.
        for mode in order:
            for corner in corners:
                label = f"{revision} {mode} {corner.upper()}"
                place = {"mode": mode, "corner": corner.upper()}
                spef = Path(parasitics) / f"{corner.upper()}.spef"
                absent = [str(path) for path in (Path(layout), spef) if not path.exists()]
                if absent:
                    failures.append((label, [f"{name} is missing" for name in absent]))
                    rows.append({"clock": "-", **place, "verdict": "FAIL (not measured)"})
                    continue
                print(f"clock-tree: {label}, {layout} with {spef}")
                start = time.monotonic()
                environment = {
                    "CLOCK_TREE_LAYOUT": layout, "CLOCK_TREE_SPEF": str(spef), "CLOCK_TREE_SDC": modes[mode],
                    "CLOCK_TREE_CORNER": corner, "CLOCK_TREE_OUT": str(folder / f"{mode}_{corner}"),
                    "CLOCK_TREE_FAULT": args.fault or "",
                    "CORE_PERIOD": period,
                }
                if settings:
                    environment["FLOW_SETTINGS"] = " ".join(settings)
                result, reason = run_session(args.router, environment, folder / f"{mode}_{corner}", args.timeout)
                if reason:
                    failures.append((label, [reason]))
                    rows.append({"clock": "-", **place, "verdict": "FAIL (not measured)"})
                    continue
                sinks, clocks, found = result
                print(f"clock-tree: {label}, {len(sinks)} sinks in {time.monotonic() - start:.0f} s, {len(found)} problems")
                found += [f"no clock is defined on {port}" for port in ports
                          if port not in {source for clock in clocks for source in clock["source"].split(",")}]

                # Judge each clock
                judged = []
                for clock in clocks:
                    if mode == args.functional_mode:
                        periods[clock["clock"]] = float(clock["period"])
                    own = [sink for sink in sinks if sink["clock"] == clock["clock"]]
                    if not own or clock["clock"] not in periods:
                        found.append(f"{clock['clock']} reaches no register or SRAM" if not own
                                     else f"{clock['clock']} has no period in the {args.functional_mode} mode")
                        rows.append({"clock": clock["clock"], **place, "sinks": len(own), "verdict": "FAIL (not measured)"})
                        continue
                    row, failure = judge(clock, own, periods[clock["clock"]], skew_limits[corner],
                                         args.latency_share, args.sram_lead, len(found))
                    rows.append({**row, **place})
                    judged += failure
                if found or judged:
                    failures.append((label, judged + found))

        # Write and print the revision's table
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "clock_tree.tsv", "w", newline="") as table:
            writer = csv.DictWriter(table, COLUMNS, delimiter="\t", restval="-")
            writer.writeheader()
            writer.writerows(rows)
        print_table(revision, layout, rows, folder / "clock_tree.tsv")
        for label, found in failures:
            if label.startswith(f"{revision} "):
                for problem in found[:PROBLEMS_SHOWN]:
                    print(f"clock-tree: {label}: {problem}")
                if len(found) > PROBLEMS_SHOWN:
                    print(f"clock-tree: {label}: {len(found) - PROBLEMS_SHOWN} more, see problems.txt in its folder")
        print()

    if failures:
        sys.exit(f"clock-tree: FAILED in {len(failures)} of {len(args.layout) * len(order) * len(corners)} sessions")
    print("clock-tree: passed, every clock within its bounds in every mode and corner")


if __name__ == "__main__":
    main()
