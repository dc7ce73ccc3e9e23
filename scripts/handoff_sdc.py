#!/usr/bin/env python3
"""Stand-alone constraints of one mode at one corner, from the timer's write_sdc and the project's SDC"""

import argparse
import itertools
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing", "set_clock_groups", "group_path")
GROUPS = {
    "current_design": "design",
    "create_clock": "clocks", "create_generated_clock": "clocks",
    "set_clock_uncertainty": "clocks", "set_propagated_clock": "clocks",
    "set_clock_latency": "clocks", "set_clock_transition": "clocks",
    "set_input_delay": "budgets", "set_output_delay": "budgets",
    "set_timing_derate": "derates",
    "set_driving_cell": "ports", "set_load": "ports", "set_input_transition": "ports",
    "set_max_transition": "rules", "set_max_capacitance": "rules", "set_max_fanout": "rules",
}
GROUPS.update({name: "exceptions" for name in EXCEPTIONS})
OBJECT = re.compile(r"\[get_(\w+)\s+(\{[^}]*\}|[^\]\s]+)\s*\]")
PATH_OPTION = re.compile(r"\s(-(?:rise_|fall_)?(?:from|to|through))\s")
LOCAL_SOURCE = re.compile(r"source\s+\[file join \[file dirname \[info script\]\] (\S+?)\]")


def commands(lines):
    """Join continued lines, giving (line number, text) for each command"""
    joined = []
    start = None
    text = ""
    for number, line in enumerate(lines):
        stripped = line.rstrip("\n")
        if start is None:
            start = number
        if stripped.endswith("\\"):
            text += stripped[:-1] + " "
            continue
        joined.append((start, text + stripped))
        start = None
        text = ""
    return joined


def atoms(text):
    """Each single path or object that an exception names, with its command and flags"""
    words = text.split()
    flags = tuple(sorted(word for word in words[1:] if re.fullmatch(r"-(hold|setup|rise|fall)", word)))
    options = [(match.start(), match.group(1)) for match in PATH_OPTION.finditer(text)]
    named = {}
    for match in OBJECT.finditer(text):
        option = ""
        for start, name in options:
            if start < match.start():
                option = name
        for name in match.group(2).strip("{}").split():
            named.setdefault(option, []).append((match.group(1), name))
    keys = sorted(named)
    return {(words[0], flags, tuple(zip(keys, combination)))
            for combination in itertools.product(*(named[key] for key in keys))}


def unquoted(text):
    return re.sub(r"\{[^{}]*\}", "{}", text)


def source_files(mode_file):
    found = [mode_file]
    for line in mode_file.read_text().splitlines():
        match = LOCAL_SOURCE.search(line)
        if match:
            found.extend(source_files(mode_file.parent / match.group(1)))
    return found


def reasons(files):
    """Comment block above each exception of the project's SDC, by exception key"""
    found = {}
    for path in files:
        lines = path.read_text().splitlines(keepends=True)
        for number, text in commands(lines):
            words = text.split()
            if not words or words[0] not in EXCEPTIONS:
                continue
            if "$" in unquoted(" ".join(match.group(0) for match in OBJECT.finditer(text))):
                continue
            block = []
            index = number - 1
            while index >= 0 and lines[index].strip():
                if lines[index].lstrip().startswith("#"):
                    block.insert(0, lines[index].strip())
                else:
                    block = []
                index -= 1
            if block:
                for atom in atoms(text):
                    found[atom] = block
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", type=Path, help="SDC from write_sdc")
    parser.add_argument("--source", type=Path, nargs="+", required=True, help="the mode's SDC files in the project")
    parser.add_argument("--label", default="", help="revision named in the title")
    parser.add_argument("--corner", required=True, help="the corner that the session loaded, such as ss")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    print(f"handoff_sdc: {args.written} with the comments of {' '.join(map(str, args.source))}")
    files = [file for source in args.source for file in source_files(source)]
    reason_of = reasons(files)
    title = files[0].read_text().splitlines()[0].lstrip("# ").strip()
    if args.label:
        title += f", {args.label}"
    title += f", {args.corner.upper()} corner"

    # Sort the written commands into groups
    grouped = {name: [] for name in ("design", "clocks", "budgets", "exceptions", "derates", "ports", "rules")}
    written = args.written.read_text().splitlines(keepends=True)
    errors = []
    for number, text in commands(written):
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        name = text.split()[0]
        if name not in GROUPS:
            errors.append(f"line {number + 1}: {name} is no command that a stand-alone SDC may hold")
            continue
        if "$" in unquoted(text) or re.search(r"\[(expr|info|file)\b", text):
            errors.append(f"line {number + 1}: {text.strip()} still needs Tcl to be read")
            continue

        # Name the driver's cell alone, so that every corner's library resolves it
        if name == "set_driving_cell":
            text = re.sub(r"\s-library\s+\S+", "", text)
        text = re.sub(r"\[get_lib_cells \{\S+?/(\S+?)\}\]", r"[get_lib_cells */\1]", text)
        line = " ".join(text.split()) + "\n"
        if line not in grouped[GROUPS[name]]:
            grouped[GROUPS[name]].append(line)

    # Give every exception the reason that the project's SDC gives it
    by_reason = {}
    for line in grouped["exceptions"]:
        blocks = []
        for atom in sorted(atoms(line)):
            block = reason_of.get(atom)
            if block is None:
                errors.append(f"no comment in {', '.join(map(str, files))} for: {line.strip()}")
                break
            if block not in blocks:
                blocks.append(block)
        reason = "\n".join(line for block in blocks for line in block)
        by_reason.setdefault(reason, []).append(line)
    exceptions = []
    for reason, lines in by_reason.items():
        exceptions += ["\n" + reason + "\n", *lines]
    if not grouped["clocks"]:
        errors.append("no clock is created")
    if errors:
        for error in errors:
            print(f"handoff_sdc: {error}")
        print(f"handoff_sdc: FAILED, {len(errors)} {'problem' if len(errors) == 1 else 'problems'} in {args.written}")
        return 1

    # Write the file
    parts = [f"# {title}\n\n",
             "# Times are in ps and capacitances in fF, the units of the ASAP7 cell libraries.\n\n",
             *grouped["design"],
             "\n# Clocks\n", *grouped["clocks"],
             "\n# Port budgets\n",
             "# Each budget counts from the clock arrival at its reference register, the one nearest\n",
             f"# the mean arrival at the block's registers at {args.corner.upper()}. Other corners have files of their own.\n",
             *grouped["budgets"],
             *exceptions,
             "\n# Derates\n", *grouped["derates"],
             "\n# Drivers and loads\n", *grouped["ports"]]
    if grouped["rules"]:
        parts += ["\n# Design rules\n", *grouped["rules"]]
    args.output.write_text("".join(parts))
    counts = ", ".join(f"{len(grouped[name])} {name} lines" for name in ("clocks", "budgets", "derates", "ports"))
    print(f"handoff_sdc: wrote {args.output}: {counts}, {len(grouped['exceptions'])} exceptions with their reasons")
    return 0


if __name__ == "__main__":
    sys.exit(main())
