#!/usr/bin/env python3
"""Case changes of a revision against the committed cases"""

import argparse
import sys
from pathlib import Path

OP_WRITE = 0x02
OP_READ = 0x03
ADDRESS_ID = 0x00
REVISION_BITS = 0x0000_FF00


def number(text):
    return int(text, 0)


def explain(old_line, new_line, args):
    """Reason for a changed stimulus line, or None where the change is not allowed"""
    old = int(old_line, 16)
    new = int(new_line, 16)
    if old >> 112 != new >> 112:
        return None
    op = old >> 120

    # Allow a new expected value alone on a read
    if op == OP_READ:
        if old >> 32 != new >> 32:
            return None
        address = (old >> 64) & 0xFC
        was = old & 0xFFFF_FFFF
        now = new & 0xFFFF_FFFF
        if address == ADDRESS_ID and now == (was & ~REVISION_BITS) | (args.revision_id << 8):
            return f"read of ID expects {now:08x}, was {was:08x}: revision {args.revision_id:#04x}"
        if args.register is not None and address == args.register and was == 0 and now & ~args.field == 0:
            return f"read of {address:02x} expects {now:08x}, was 0: the new register"
        return None

    # Allow a new field alone on a write to the new register
    if op == OP_WRITE:
        if args.register is None or old >> 40 != new >> 40 or (old >> 32) & 0xFC != args.register:
            return None
        was = old & 0xFFFF_FFFF
        now = new & 0xFFFF_FFFF
        if (was ^ now) & ~args.field == 0:
            return f"write to {args.register:02x} sends {now:08x}, was {was:08x}: the new register's field"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="cases of the base, such as tests/cases")
    parser.add_argument("revision", help="cases regenerated in the revision's copy")
    parser.add_argument("--revision-id", type=number, required=True, help="revision that ID reads, bits 15 to 8")
    parser.add_argument("--register", type=number, help="address of a register that the revision adds")
    parser.add_argument("--field", type=number, default=0, help="bits of that register")
    args = parser.parse_args()

    base = Path(args.base)
    revision = Path(args.revision)
    base_files = sorted(path.relative_to(base) for path in base.rglob("*") if path.is_file())
    revision_files = sorted(path.relative_to(revision) for path in revision.rglob("*") if path.is_file())
    if not base_files:
        sys.exit(f"revision cases: no cases in {base}")
    print(f"revision cases: {len(base_files)} files of {base} against {revision}")

    # Compare every committed file line by line
    allowed = 0
    refused = 0
    for name in base_files:
        if not (revision / name).exists():
            print(f"  {name}: missing from the revision")
            refused += 1
            continue
        old_lines = (base / name).read_text().splitlines()
        new_lines = (revision / name).read_text().splitlines()
        if len(old_lines) != len(new_lines):
            print(f"  {name}: {len(new_lines)} lines, was {len(old_lines)}")
            refused += 1
            continue
        for index, (old_line, new_line) in enumerate(zip(old_lines, new_lines)):
            if old_line == new_line:
                continue
            reason = None
            if name.suffix == ".stim" and not old_line.startswith("//"):
                reason = explain(old_line, new_line, args)
            if reason:
                allowed += 1
                print(f"  {name} line {index + 1}: {reason}")
            else:
                refused += 1
                print(f"  {name} line {index + 1}: CHANGED {old_line} -> {new_line}")

    # List the runs that only the revision has
    for name in revision_files:
        if name not in base_files:
            print(f"  {name}: new in the revision")

    print(f"revision cases: {allowed} lines changed as expected, {refused} changed otherwise")
    if refused:
        print("revision cases: FAILED")
        sys.exit(1)
    print("revision cases: passed")


if __name__ == "__main__":
    main()
