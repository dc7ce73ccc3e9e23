#!/usr/bin/env python3
"""Modes of a sign-off configuration: name, constraint files and variables, the main mode first"""

import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path)
    args = parser.parse_args()
    modes = tomllib.loads(args.config.read_text()).get("mode", [])
    if not modes:
        print(f"handoff_modes: {args.config} lists no [[mode]]", file=sys.stderr)
        return 1
    for mode in modes:
        files = mode.get("sdc", [])
        if not files:
            print(f"handoff_modes: mode {mode['name']} of {args.config} names no SDC", file=sys.stderr)
            return 1
        variables = " ".join(f"{name}={value}" for name, value in mode.get("vars", {}).items())
        print(f"{mode['name']}\t{' '.join(files)}\t{variables}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
