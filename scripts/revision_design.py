#!/usr/bin/env python3
"""Design file of a revision built from a patched copy of the sources"""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Point every source, bench and model path into the copy
    # The specification stays the project's own, since it covers every revision.
    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/")

    def moved(path):
        moved_path = f"{prefix}/{path}"
        if not Path(moved_path).exists():
            raise SystemExit(f"revision design: {moved_path} is missing from the copy")
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
    if design.get("model"):
        design["model"] = moved(design["model"])

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"revision design: {args.output}, {len(design['files'])} sources and {len(bench['files'])} bench files under {prefix}")


if __name__ == "__main__":
    main()
