#!/usr/bin/env python3
"""Sign-off results, note and manifest of a hand-off folder"""

import argparse
import csv
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

STATUS = {"PASS": "pass", "FAIL": "fail", "N/A": "n/a", "OPEN": "open", "ERROR": "error"}
SUMMARY_LINE = re.compile(r"^(PASS|FAIL|N/A|OPEN|ERROR)\s+(\w+)\s")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pending_rows(path, name):
    """Rows of a pending list for one configuration, as (key, reason)"""
    rows = []
    if path is None:
        return rows
    for line in path.read_text().splitlines():
        key, _, reason = line.strip().partition(" ")
        if key.startswith(f"{name}:"):
            rows.append((key, reason.strip()))
    return rows


def check_log(log, report, pending):
    """The log must be the record of the run that wrote report.json"""
    problems = []
    lines = [line.rstrip("\n") for line in log.read_text().splitlines() if line.strip()]
    if not lines:
        return ["the sign-off log is empty"], []
    end = max((index for index, line in enumerate(lines) if line.startswith("SIGNOFF ")), default=None)
    if end is None:
        return ["the sign-off log gives no verdict"], []
    verdict = lines[end]

    # Take OPEN only where every open check has a pending row
    name = report.get("name")
    open_checks = sorted(check for check, entry in report.get("checks", {}).items() if entry.get("status") == "open")
    covered = sorted({key.split(":")[1] for key, reason in pending})
    if report.get("verdict") == "OPEN" and re.match(rf"SIGNOFF OPEN {re.escape(name)}\b", verdict):
        if not open_checks or open_checks != covered:
            problems.append(f"open checks {', '.join(open_checks) or 'none'} do not match the pending rows' "
                            f"{', '.join(covered) or 'none'}")
    elif not verdict.startswith(f"SIGNOFF PASS {name}:"):
        problems.append(f"the log's verdict is '{verdict[:80]}', not SIGNOFF PASS {name}")
    elif report.get("verdict") != "PASS":
        problems.append(f"report.json gives the verdict {report.get('verdict')}")
    start = next((index for index, line in enumerate(lines) if SUMMARY_LINE.match(line)), None)
    if start is None or start > end:
        return problems + ["the log holds no check summary"], []
    summary = lines[start:end + 1]

    # Compare the log's checks and figures with the report's
    checks = report.get("checks", {})
    for line in summary:
        match = SUMMARY_LINE.match(line)
        if not match:
            continue
        status, name = match.groups()
        if name not in checks:
            problems.append(f"the log's check {name} is not in report.json")
        elif checks[name]["status"] != STATUS[status]:
            problems.append(f"the log gives {name} {status}, and report.json {checks[name]['status']}")
    figures_line = next((line for line in summary if line.startswith("figures:")), "")
    for name, value in re.findall(r"(\w+)=(\S+)", figures_line):
        recorded = report.get("figures", {}).get(name)
        if recorded is None:
            continue
        if abs(float(value) - recorded) > max(1e-6, 5e-4 * abs(recorded)):
            problems.append(f"the log gives {name}={value}, and report.json {recorded:g}")
    return problems, summary


def git(repository, *words):
    result = subprocess.run(["git", "-C", str(repository), *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def timing_rows(path):
    with path.open() as channel:
        return list(csv.DictReader(channel, delimiter="\t"))


def number(text):
    return None if text in ("", "-", "None") else float(text)


def table(header, rows):
    """A list-table of reStructuredText"""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--pending", type=Path, help="the pending list, for a run whose open checks stand in it")
    parser.add_argument("--power-up-order", choices=("required", "free"), required=True,
                        help="whether the revision needs core_rst_n released after reg_rst_n has acted")
    parser.add_argument("--top", default="quartzite_sgm")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--signoff-log", type=Path, required=True)
    parser.add_argument("--own-checks", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True, help="the sign-off configuration of the revision")
    parser.add_argument("--signed", nargs="*", default=[], help="constraint files that sign-off read")
    parser.add_argument("--sources", nargs="*", default=[], help="repository files delivered as they stand")
    parser.add_argument("--timing", type=Path, help="table of the timing check")
    parser.add_argument("--bound", type=float, default=3.0)
    parser.add_argument("--repository", type=Path, default=Path("."))
    parser.add_argument("--check-only", action="store_true", help="compare with sign-off, and write nothing")
    args = parser.parse_args()

    folder = args.folder
    report = json.loads(args.report.read_text())
    print(f"handoff_manifest: {args.revision}, sign-off run {report.get('name')} in {args.report}")
    pending = pending_rows(args.pending, report.get("name", ""))
    problems, summary = check_log(args.signoff_log, report, pending)

    # Compare the files that sign-off read with the ones delivered
    recorded = report.get("inputs", {})
    config = tomllib.loads(args.config.read_text())
    compared = []
    for view, suffix in (("def", "def"), ("gds", "gds")):
        key = config.get("files", {}).get(view)
        if key is None:
            problems.append(f"{args.config} names no {view} file")
            continue
        for name, value in config.get("vars", {}).items():
            key = key.replace(f"${name}", value)
        compared.append((key, folder / f"{args.top}.{suffix}"))
    for source in args.signed:
        keys = [key for key in recorded if key == source] or \
               [key for key in recorded if Path(key).name == Path(source).name]
        if len(keys) == 1:
            compared.append((keys[0], Path(source)))
        else:
            print(f"handoff_manifest: {source} is not among sign-off's inputs, so it is not compared")
    for key, path in compared:
        if key not in recorded:
            problems.append(f"report.json records no {key}")
        elif sha256(path) != recorded[key]:
            problems.append(f"{path} is not the {key} that sign-off read (its sha256 differs, so it was written after the run)")
        else:
            print(f"handoff_manifest: {path} is the {key} that sign-off read")
    logs = sorted(args.own_checks.glob("*.log"))
    if not logs:
        problems.append(f"{args.own_checks} holds no own-check logs")
    if problems:
        for problem in problems:
            print(f"handoff_manifest: {problem}")
        print(f"handoff_manifest: FAILED, the sign-off results of {args.revision} do not stand")
        return 1
    if args.check_only:
        print(f"handoff_manifest: the views and results of {args.revision} are the ones signed off")
        return 0

    # Copy the sign-off results
    results = folder / "signoff"
    (results / "own-checks").mkdir(parents=True, exist_ok=True)
    shutil.copy2(args.report, results / "report.json")
    (results / "summary.txt").write_text("\n".join(summary) + "\n")
    for log in logs:
        shutil.copy2(log, results / "own-checks" / log.name)

    # Gather the facts of the note
    commit = git(args.repository, "rev-parse", "HEAD").strip()
    changed = [line for line in git(args.repository, "status", "--porcelain").splitlines() if line.strip()]
    state = f"dirty ({len(changed)} paths changed or untracked)" if changed else "clean"
    modified_sources = [source for source in args.sources
                        if git(args.repository, "status", "--porcelain", "--", source).strip()]
    written = datetime.datetime.fromtimestamp(args.report.stat().st_mtime, datetime.timezone.utc)
    run = f"{report.get('name')} (signoff {report.get('version')}), report.json written {written:%Y-%m-%d %H:%M} UTC"
    periods = dict(re.findall(r"create_clock -name (\S+) -period ([\d.]+)",
                              (folder / f"{args.top}_func_ss.sdc").read_text()))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", (folder / f"{args.top}.lef").read_text())
    chains = {}
    for line in (folder / "scan_chains.txt").read_text().splitlines()[1:]:
        chain, clock = line.split()[:2]
        chains.setdefault((int(chain), clock), 0)
        chains[(int(chain), clock)] += 1
    if args.timing is None:
        parser.error("give the table of the timing check with --timing")
    rows = timing_rows(args.timing)
    figures = [row for row in rows if row["ends"] == "figure"]
    worst_fresh = max(abs(number(row["difference_ps"]) or 0.0) for row in rows)
    shift_rows = [row for row in rows if row["mode"] == "shift"]
    shift_kit = max((abs(number(row["kit_difference_ps"]) or 0.0) for row in shift_rows), default=0.0)
    shift_ends = {row["corner"]: (row["kit_ends_timed"], row["ends_timed"]) for row in shift_rows
                  if row["kit_ends_timed"] != row["ends_timed"]}
    gates = len(re.findall(r"^\s*ICG\w*_ASAP7_75t_\w+\s", (folder / f"{args.top}.v").read_text(), re.M))
    gate_count = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine")[gates] \
        if gates < 10 else str(gates)
    eco_counts = {}
    if (folder / "eco" / "changes.tsv").is_file():
        with (folder / "eco" / "changes.tsv").open() as channel:
            for row in csv.DictReader(channel, delimiter="\t"):
                eco_counts[row["kind"]] = eco_counts.get(row["kind"], 0) + 1

    # Write the note
    top = args.top
    title = f"Quartzite-SGM hand-off, {args.label}"
    files = [
        (f"``{top}.gds``", "Layout, with the SRAMs as black boxes under their LEF pins"),
        (f"``{top}.lef``", "Abstract with the outline, pins and blockages, for placing the block"),
        (f"``{top}.def``", "Placed and routed layout"),
        (f"``{top}.v``", "Netlist, with the fill and tap cells"),
        (f"``{top}.spef``", "Parasitics that sign-off timed, for every corner"),
        (f"``{top}_ss.lib``, ``{top}_tt.lib``, ``{top}_ff.lib``",
         "Timing models of the functional mode at SS, TT and FF"),
        (f"``{top}_func_ss.sdc``, ``{top}_func_tt.sdc``, ``{top}_func_ff.sdc``",
         "Constraints of the functional mode at SS, TT and FF, ``scan_en`` = ``scan_mode`` = 0"),
        (f"``{top}_shift_ss.sdc``, ``{top}_shift_tt.sdc``, ``{top}_shift_ff.sdc``",
         "Constraints of the scan shift mode at SS, TT and FF, ``scan_en`` = ``scan_mode`` = 1"),
        ("``scan_chains.txt``", "Scan chains, one line a flip-flop"),
        ("``signoff/summary.txt``", "Check summary and verdict of the sign-off run"),
        ("``signoff/report.json``", "Sign-off report with every figure and item"),
        ("``signoff/own-checks/``", "Logs of the project's own checks after sign-off"),
        ("``checks/``", "Logs of the hand-off checks and the timing table"),
        ("``manifest.tsv``", "Size and sha256 of every other file"),
    ]
    if eco_counts:
        eco_files = []
        for path in sorted((folder / "eco").iterdir()):
            text = path.read_text(errors="replace")
            if path.name == "timing_eco.tcl":
                about = "Timing ECO steps, as run on the routed 960 MHz layout in the project"
            elif path.suffix == ".tcl" and "timing_eco.tcl" in text:
                about = "The revision's ECO script, which gives its period and runs ``timing_eco.tcl``"
            elif path.suffix == ".tcl" and "ECO_PATCH" in text:
                about = ("Logic stage of the functional ECO: the changed cones on the routed 960 MHz layout, "
                         "and the new registers' clock and scan connections")
            elif path.suffix == ".patch":
                about = "Patch of the revision's sources, for ``patch -p1`` on a copy of the frozen ones"
            elif path.name == "cones.rpt":
                about = "Register inputs whose next state changed, with the cells to add and to remove"
            elif path.name == "edit.txt":
                about = "Cells that the logic stage added and removed, and the registers it rewired"
            elif path.name.endswith("_changes.txt"):
                about = "Cells that the ECO's timing steps changed, as they recorded them"
            elif path.name == "changes.tsv":
                about = "Cells that differ from the 960 MHz layout, by kind"
            else:
                print(f"handoff_manifest: FAILED, eco/{path.name} is no known ECO file")
                return 1
            eco_files.append((f"``eco/{path.name}``", about))
        files[9:9] = eco_files
    clock_rows = [(f"``{clock}``", f"{float(period):g} ps") for clock, period in periods.items()]
    timing_table = [(row["mode"], row["corner"].upper(), row["check"], row["signoff_ps"], row["fresh_ps"],
                     row["kit_ps"]) for row in figures]
    chain_rows = [(str(chain), f"``{clock}``", str(count)) for (chain, clock), count in sorted(chains.items())]

    paragraphs = [
        f"{title}\n{'=' * len(title)}",
        f"This folder holds the hard block ``{top}`` of the {args.label}, as signed off by run "
        f"{report.get('name')}. You can place, connect and time it with these files and the ASAP7 kit alone."
        + (f" The die is {size.group(1)} by {size.group(2)} um." if size else ""),
        "Files\n-----", table(("File", "Contents"), files),
        "Clocks\n------", "The functional constraints time the clocks at these periods.",
        table(("Clock", "Period"), clock_rows),
        "Timing\n------",
        "Read the kit's Liberty for one corner, that is the NLDM views of the RVT, LVT and SLVT cells and "
        "of the two SRAMs, then the netlist, the constraints of one mode at that corner and the SPEF. Read "
        "the cell views "
        "before the SRAM views, because the first library sets the units and the SRAM views are in ns, "
        "while the constraints give ps and fF. The constraints need no other file and set no variable. "
        "The fill and tap cells of the netlist have no timing view and connect to no signal.",
        "ASAP7 has one set of extraction rules, and sign-off times the SS, TT and FF corners on one "
        "extraction, so the single SPEF serves every corner.",
        "Each port budget counts from the clock arrival at a reference register (``-reference_pin``), "
        "the one nearest the mean arrival at the registers at that corner, so the budgets follow the "
        "clock tree. The register may differ from corner to corner, so each corner has constraints of "
        "its own, written in a session that loaded that corner alone, as sign-off times it.",
        "Timers differ in the clock arrival that they take at a reference register. The fresh session "
        "used OpenSTA, which reads it as sign-off does. A timer that takes the early arrival there, with "
        "pessimism removal, reads every port path lower by about the early to late spread of the clock "
        "tree.",
        f"The table gives the worst slack in ps of sign-off and of a fresh timing session that read "
        f"only the files above. The fresh column used the SEQ views as sign-off reads them, the kit column the "
        f"kit's own files. ``checks/timing.tsv`` splits each figure into port and register ends, and "
        f"every one of them lies within {worst_fresh:.2f} ps of sign-off in the fresh column, where the "
        f"check allows {args.bound:g} ps.",
        table(("Mode", "Corner", "Check", "Sign-off", "Fresh", "Kit"), timing_table),
        "Shift mode with the kit's views\n~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~",
        "The kit's ICG cells condition their clock arc with ``when : \"(ENA) + (!ENA * SE)\";``. In the "
        f"shift mode ``scan_mode`` holds SE at 1, and OpenSTA then passes no clock edge through the "
        f"block's {gate_count} clock gates. The registers behind them, and every port budget whose reference register is among "
        "them, are then not timed. Sign-off reads copies of the SEQ files in which that line of the GCLK "
        "arc is empty. To time the shift mode as signed off, empty that line in your copies too. The "
        "functional mode is not affected."
        + (f" With the kit's own files the shift slack differs from sign-off by up to {shift_kit:.2f} ps"
           + (f", and only {next(iter(shift_ends.values()))[0]} of {next(iter(shift_ends.values()))[1]} ends "
              f"are timed" if len(set(shift_ends.values())) == 1 else "")
           + "." if shift_rows else ""),
        "Scan chains\n-----------",
        "``scan_chains.txt`` gives each flip-flop's chain, clock, position from ``scan_in`` (1 first), "
        "instance and whether the bit that it passes on is the complement of its state. Chain N enters "
        f"at ``scan_in[N]`` and leaves at ``scan_out[N]``. The hand-off traced every chain again through "
        f"``{top}.v``.",
        table(("Chain", "Clock", "Flip-flops"), chain_rows),
        "Resets\n------",
        ("Hold both resets low at power-up, and keep ``core_rst_n`` low until ``reg_rst_n`` has been low for 5 "
         "rising edges of ``reg_clk``. A core released first can serve a register request that power-up left "
         "high, with the address, write flag and data that power-up left. After that first reset of the "
         "register side, either reset may be asserted and released alone. The interface description gives "
         "the rule in its section Resets."
         if args.power_up_order == "required" else
         "The resets may be asserted and released in any order, at power-up too: the core makes no register "
         "access while ``reg_rst_n`` is low. The interface description gives the outcome of an access that "
         "a reset cuts in its section Resets."),
    ]
    if eco_counts:
        paragraphs += [
            "Timing ECO\n----------",
            "The ECO script runs in the project's flow and is here for reference. The change list against "
            "the 960 MHz layout holds these cells.",
            table(("Change", "Cells"), sorted(eco_counts.items()))]
    paragraphs += [
        "Sign-off\n--------",
        f"The folder comes from sign-off run {run}, verdict {report.get('verdict')}. "
        "``signoff/summary.txt`` holds the check summary and the verdict from the run's log, which the "
        "hand-off compared with ``report.json``."]
    if report.get("verdict") == "OPEN":
        paragraphs += [
            "The block is not signed off while these items stand open in the project's pending list:",
            table(("Item", "Reason"), [(f"``{key}``", reason) for key, reason in pending])]
    paragraphs += [
        "Manifest\n--------",
        f"``manifest.tsv`` gives the size and sha256 of every other file. The folder was written at commit "
        f"``{commit}``, and the working tree was {state}."
        + (f" These delivered files differ from that commit: {', '.join(f'``{s}``' for s in modified_sources)}."
           if modified_sources else "")]
    (folder / "README.rst").write_text("\n\n".join(part.rstrip("\n") for part in paragraphs) + "\n")

    # Write the manifest
    entries = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "manifest.tsv")
    empty = [str(path.relative_to(folder)) for path in entries if path.stat().st_size == 0]
    if empty:
        print(f"handoff_manifest: FAILED, empty files: {', '.join(empty)}")
        return 1
    lines = [f"# {title}",
             f"# commit {commit}, working tree {state}",
             f"# sign-off run {run}, verdict {report.get('verdict')}",
             "file\tbytes\tsha256"]
    for path in entries:
        lines.append(f"{path.relative_to(folder)}\t{path.stat().st_size}\t{sha256(path)}")
    (folder / "manifest.tsv").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote README.rst and manifest.tsv, {len(entries)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
