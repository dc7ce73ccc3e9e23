#!/usr/bin/env python3
"""Lockstep of a revision's RTL against a reference on random traffic"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCH_TOP = "lockstep_tb"
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
DEFINITION = re.compile(r"^\s*(?:module|macromodule|package|interface|program)\s+(?:(?:automatic|static)\s+)?(\w+)", re.M)
QUIET = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\\n])*\"", re.S)
TROUBLE = re.compile(r"\b(error|fatal)\b", re.I)
TOP_MACROS = ("LOCKSTEP_BASE", "LOCKSTEP_REVISION")

# Planted differences: file, text to replace, replacement
PLANTS = {
    "row-write-31": (
        "sgm_path_down.sv",
        "assign write_next = valid[LAST];",
        "assign write_next = valid[LAST] && address[LAST][4:0] != 5'd31;",
    ),
    "row-mask-short": (
        "sgm_path_down.sv",
        "localparam logic [63:0] MASK = (USED == 64) ? '1 : ((64'd1 << USED) - 64'd1);",
        "localparam logic [63:0] MASK = (USED == 64) ? '1 : ((64'd1 << (USED - 1)) - 64'd1);",
    ),
    "volume-bit-0": (
        "sgm_volume.sv",
        ".write_data(slot_data[WORD_BITS-1:0]),",
        ".write_data({slot_data[WORD_BITS-1:1], slot_data[WORD_BITS-1]}),",
    ),
}


def fail(message):
    print(f"lockstep: FAILED, {message}", flush=True)
    sys.exit(1)


def read_design(path):
    if not path.is_file():
        fail(f"no design file {path}")
    design = json.loads(path.read_text())
    files = [Path(name) for name in design.get("files") or []]
    if not files:
        fail(f"{path} lists no files")
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        fail(f"{path} lists missing files: {' '.join(missing)}")
    return design, files


def strip_quiet(text):
    return QUIET.sub(lambda match: " " * len(match.group()), text)


def rename_copy(files, folder, macros, prefix):
    """Copy the files into folder with every module and package defined there prefixed"""
    texts = {path: path.read_text() for path in files}
    defined = set()
    for text in texts.values():
        defined.update(DEFINITION.findall(strip_quiet(text)))
    kept = sorted(name for name in defined if KIT_CELL.search(name) or name in macros)
    renamed = sorted(defined - set(kept))
    if not renamed:
        fail(f"the files for {folder} define no module")
    if kept:
        print(f"lockstep: left unrenamed, as kit cells or macros: {' '.join(kept)}", flush=True)

    # Rename identifiers outside comments and strings
    pattern = re.compile(r"(?P<quiet>" + QUIET.pattern + r")|\b(?P<name>" + "|".join(map(re.escape, renamed)) + r")\b", re.S)
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path, text in texts.items():
        copy = folder / path.name
        if copy in copies:
            fail(f"two files for {folder} share the name {path.name}")
        copy.write_text(pattern.sub(lambda match: match.group("quiet") or prefix + match.group("name"), text))
        copies.append(copy)
    return copies, renamed


def plant(copies, name):
    target, old, new = PLANTS[name]
    matches = [copy for copy in copies if copy.name == target]
    if not matches:
        fail(f"plant {name}: no file {target} in the revision")
    text = matches[0].read_text()
    count = text.count(old)
    if count != 1:
        fail(f"plant {name}: '{old}' found {count} times in {target}, expected once")
    matches[0].write_text(text.replace(old, new))
    print(f"lockstep: planted {name} in {matches[0]}: {new}", flush=True)


def run(command, log, limit):
    """Run one simulation, its output into log, and return its exit code and text"""
    start = time.monotonic()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            # Stop the whole session, since the simulator may run its build in children
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    text = Path(log).read_text()
    return code, text, time.monotonic() - start


def judge(code, text):
    """Give the verdict of one log and the lines that explain it"""
    lines = [line.rstrip() for line in text.splitlines()[1:] if line.strip()]
    if code is None:
        return False, "timed out", lines[-5:]
    verdicts = [line for line in lines if line.strip() in ("LOCKSTEP PASS", "LOCKSTEP FAIL")]
    if not verdicts:
        return False, f"no verdict in the log (exit {code})", lines[-8:]

    # Keep the difference report, or the closing counts
    first = next((number for number, line in enumerate(lines) if "lockstep: difference in" in line), None)
    if first is None:
        first = max((number for number, line in enumerate(lines) if "falling edges compared" in line), default=len(lines) - 1)
    report = lines[first:]

    if "LOCKSTEP FAIL" in verdicts[-1] or len(verdicts) > 1:
        return False, "LOCKSTEP FAIL", report
    if lines[-1].strip() != "LOCKSTEP PASS":
        return False, "output after LOCKSTEP PASS", lines[-5:]
    if code != 0:
        return False, f"exit {code} after LOCKSTEP PASS", report
    trouble = [line for line in lines if TROUBLE.search(line)]
    if trouble:
        return False, "errors in the log", trouble[:5]
    return True, "LOCKSTEP PASS", report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, type=Path, help="the base's design.json")
    parser.add_argument("--revision", required=True, type=Path, help="the revision's design.json, paths from the top folder")
    parser.add_argument("--bench", required=True, type=Path, help="the lockstep testbench")
    parser.add_argument("--model", action="append", default=[], type=Path, help="models of kit cells and macros")
    parser.add_argument("--out", required=True, type=Path, help="folder for the renamed copy and the logs")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1])
    parser.add_argument("--cycles", type=int, default=40000, help="core cycles of traffic a run")
    parser.add_argument("--jobs", type=int, default=1, help="runs at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="edit the revision's copy to make a known difference")
    parser.add_argument("--base-prefix", default="", help="prefix of the base's modules, none to run its files as they are")
    parser.add_argument("--revision-prefix", default="lp_", help="prefix of the revision's modules")
    parser.add_argument("--reference-name", default="base", help="name of the first copy in the messages, such as reference")
    parser.add_argument("--plusarg", action="append", default=[], help="more plusargs of every run, such as +pair_disparities=18")
    parser.add_argument("simulator", nargs="+", help="the simulator's command line, after --")
    args = parser.parse_args()

    # Check the inputs
    base, base_files = read_design(args.base)
    revision, revision_files = read_design(args.revision)
    for path in [args.bench] + args.model:
        if not path.is_file():
            fail(f"no file {path}")
    if shutil.which(args.simulator[0]) is None:
        fail(f"no simulator {args.simulator[0]}")
    top = base["top"]
    if revision["top"] != top:
        fail(f"the revision's top is {revision['top']}, the base's {top}")
    if not args.revision_prefix or args.revision_prefix == args.base_prefix:
        fail(f"the revision's prefix '{args.revision_prefix}' must differ from the base's '{args.base_prefix}'")
    bench_text = strip_quiet(args.bench.read_text())
    missing = [macro for macro in TOP_MACROS if f"`{macro} " not in bench_text]
    if missing:
        fail(f"{args.bench} does not instantiate its tops through `{' and `'.join(missing)}")
    if not re.fullmatch(r"[a-z]+", args.reference_name) or args.reference_name == "revision":
        fail(f"the reference's name '{args.reference_name}' must be one lower-case word")
    bad = [word for word in args.plusarg if not word.startswith("+")]
    if bad:
        fail(f"plusargs must start with +: {' '.join(bad)}")
    period = base["clocks"][0]["period_ns"]

    # Make the renamed copies
    def renamed_copy(label, files, design, prefix):
        folder = args.out / label
        if folder.exists():
            shutil.rmtree(folder)
        if not prefix:
            return files
        copies, renamed = rename_copy(files, folder, set(design.get("macros") or []), prefix)
        if top not in renamed:
            fail(f"the {label}'s files do not define {top}")
        print(f"lockstep: {len(copies)} {label} files in {folder}, {len(renamed)} modules and packages prefixed {prefix}",
              flush=True)
        return copies

    base_copies = renamed_copy(args.reference_name, base_files, base, args.base_prefix)
    copies = renamed_copy("revision", revision_files, revision, args.revision_prefix)
    if args.plant:
        plant(copies, args.plant)

    # List the sources and the two tops once for every run
    tops = [f"+define+{TOP_MACROS[0]}={args.base_prefix}{top}", f"+define+{TOP_MACROS[1]}={args.revision_prefix}{top}"]
    files = args.out / "files.f"
    files.write_text("\n".join(tops + [str(path) for path in base_copies + copies + [args.bench]]) + "\n")
    words = []
    for model in args.model:
        words += ["-v", str(model)]

    def one(seed):
        log = args.out / f"seed-{seed}.log"
        command = args.simulator + words + ["-f", str(files), "--top", BENCH_TOP,
                                            f"+seed={seed}", f"+cycles={args.cycles}", f"+period_ns={period:g}", f"+reference_name={args.reference_name}"] + args.plusarg
        print(f"lockstep: seed {seed}, {args.cycles} core cycles, log in {log} ...", flush=True)
        code, text, seconds = run(command, log, args.timeout)
        passed, verdict, report = judge(code, text)
        lines = [f"lockstep: seed {seed} {'passed' if passed else 'FAILED'} in {seconds:.0f} s, {verdict}"]
        lines += ["  " + line for line in report]
        print("\n".join(lines), flush=True)
        return passed

    # Run the seeds
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(args.seeds, pool.map(one, args.seeds)))
    failed = [str(seed) for seed, passed in results.items() if not passed]
    if failed:
        fail(f"{len(failed)} of {len(results)} runs, seeds {' '.join(failed)}")
    print(f"lockstep: passed, {len(results)} runs of {args.cycles} core cycles in step with the {args.reference_name}", flush=True)


if __name__ == "__main__":
    main()
