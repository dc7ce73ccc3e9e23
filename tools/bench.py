#!/usr/bin/env python3
"""Testbench runs on the RTL"""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--model", action="append", default=[], help="models of kit cells and macros")
    parser.add_argument("simulator", nargs="+", help="the simulator's command line, after --")
    args = parser.parse_args()

    # Read the bench from the design file
    design = json.loads(Path(args.design).read_text())
    bench = design.get("bench")
    if not bench:
        sys.exit("bench: design.json names no bench")
    period = design["clocks"][0]["period_ns"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # List sources, includes and defines
    words = []
    for model in args.model:
        words += ["-v", model]
    for folder in design.get("inc") or []:
        words += ["-I", folder]
    for folder in bench.get("inc") or []:
        words += ["-I", folder]
    for name in (design.get("defines") or []) + (bench.get("defines") or []) + (bench.get("rtl_defines") or []):
        words += ["-D", name]
    if bench.get("timescale"):
        words += ["--timescale", bench["timescale"]]
    files = out / "files.f"
    files.write_text("\n".join(design["files"] + bench["files"]) + "\n")
    limit = max(120, 10 * (bench.get("seconds") or 40))

    # Run each plusargs entry and judge its last line
    failed = []
    for number, plusargs in enumerate(bench.get("plusargs") or [""]):
        name = plusargs.replace("+", "").replace(" ", ",") or f"run{number}"
        log = out / f"{name}.log"
        command = args.simulator + words + ["-f", str(files), "--top", bench["top"]]
        command += plusargs.split() + [f"+period_ns={period:g}"]
        print(f"bench: {name} ...", flush=True)
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=limit)
            text, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            text, code = (expired.stdout or b"").decode(errors="replace") + f"\nbench: stopped after {limit} s\n", -1
        log.write_text(" ".join(command) + "\n" + text)
        lines = [line.strip() for line in text.splitlines() if line.strip()]
        passed = code == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
        print(f"bench: {name} {'passed' if passed else 'FAILED'} in {time.monotonic() - start:.0f} s (exit {code}, log {log})")
        if not passed:
            failed.append(name)

    if failed:
        sys.exit(f"bench: {len(failed)} runs failed: {' '.join(failed)}")
    print("bench: all runs passed")


if __name__ == "__main__":
    main()
