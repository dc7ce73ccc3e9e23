#!/usr/bin/env python3
"""Changed standard cells of an ECO layout"""

import argparse
import re
import sys

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"^(?P<family>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
COMPONENT = re.compile(r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(?P<attributes>(?:\s+\+[^+;]+)*)\s*;$")
PLACEMENT = re.compile(r"^(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])$")
OTHER_ATTRIBUTE = re.compile(
    r"^(SOURCE\s+(NETLIST|DIST|USER|TIMING)|UNPLACED|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+"
    r"|MASKSHIFT\s+\d+|HALO(\s+SOFT)?(\s+-?\d+){4}|ROUTEHALO\s+\d+\s+\S+\s+\S+|PROPERTY(\s+\S+\s+\S+)+)$"
)
KINDS = ("added", "removed", "resized", "re-flavoured", "moved")


class DefError(Exception):
    pass


def read_components(path):
    """Units of a DEF and its components, each name with its master and place"""
    print(f"eco_changes: reading {path}", flush=True)
    components = {}
    units = None
    declared = None
    statement = ""
    start_line = 0
    inside = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise DefError(f"{path}:{start_line}: unfinished component: {statement}")
                break
            if not text:
                continue
            if not statement:
                if not text.startswith("-"):
                    raise DefError(f"{path}:{number}: unparsed line: {text}")
                start_line = number
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise DefError(f"{path}:{start_line}: unparsed line: {statement}")
            name = match.group("name")
            if name in components:
                raise DefError(f"{path}:{start_line}: {name} is placed twice")
            place = None
            for attribute in match.group("attributes").split("+")[1:]:
                attribute = attribute.strip()
                placement = PLACEMENT.match(attribute)
                if placement:
                    place = (int(placement.group(2)), int(placement.group(3)), placement.group(4))
                elif not OTHER_ATTRIBUTE.match(attribute):
                    raise DefError(f"{path}:{start_line}: unparsed line: {statement}")
            components[name] = (match.group("master"), place)
            statement = ""
        else:
            raise DefError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line ahead of the components")
    if declared != len(components):
        raise DefError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return units, components


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


def classify(base, eco):
    """Changed standard cells by kind, and the macros that differ"""
    changes = {kind: [] for kind in KINDS}
    macro_changes = []
    for name, (master, place) in eco.items():
        if is_physical(master):
            continue
        if name not in base:
            if STANDARD_CELL.match(master):
                changes["added"].append(name)
            else:
                macro_changes.append(f"{name} ({master}) added")
            continue
        base_master, base_place = base[name]
        if not STANDARD_CELL.match(master) or not STANDARD_CELL.match(base_master):
            if master != base_master or place != base_place:
                macro_changes.append(f"{name} ({base_master} to {master}) changed")
            continue
        if master != base_master:
            old = STANDARD_CELL.match(base_master)
            new = STANDARD_CELL.match(master)
            if old.group("family") == new.group("family"):
                changes["re-flavoured"].append(name)
            else:
                changes["resized"].append(name)
        if place != base_place:
            changes["moved"].append(name)
    for name, (master, place) in base.items():
        if is_physical(master) or name in eco:
            continue
        if STANDARD_CELL.match(master):
            changes["removed"].append(name)
        else:
            macro_changes.append(f"{name} ({master}) removed")
    for kind in changes:
        changes[kind].sort()
    return changes, macro_changes


def place_text(place):
    return "-" if place is None else "{} {} {}".format(*place)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, default=3.0,
                        help="share of the base's standard cells, in percent, that fails the ECO")
    parser.add_argument("--list", help="file that gets each changed instance with its kind")
    args = parser.parse_args()
    if not 0.0 < args.limit <= 100.0:
        print(f"eco_changes: FAILED, the limit {args.limit}% lies outside 0 to 100")
        return 1

    try:
        base_units, base = read_components(args.base)
        eco_units, eco = read_components(args.eco)
    except (DefError, OSError) as error:
        print(f"eco_changes: FAILED, {error}")
        return 1
    if base_units != eco_units:
        print(f"eco_changes: FAILED, the layouts have {base_units} and {eco_units} units a micron")
        return 1

    base_cells = sum(1 for master, _ in base.values() if STANDARD_CELL.match(master) and not is_physical(master))
    if base_cells == 0:
        print("eco_changes: FAILED, the base has no standard cells")
        return 1
    changes, macro_changes = classify(base, eco)
    changed = set()
    for names in changes.values():
        changed.update(names)
    share = 100.0 * len(changed) / base_cells

    print("eco_changes: taps, fill and decap cells are left out of every count")
    print(f"eco_changes: {base_cells} standard cells in the base")
    print(f"{'kind':<14}{'instances':>10}{'share':>9}")
    for kind in KINDS:
        print(f"{kind:<14}{len(changes[kind]):>10}{100.0 * len(changes[kind]) / base_cells:>8.2f}%")
    print(f"{'changed':<14}{len(changed):>10}{share:>8.2f}%")
    if args.list:
        with open(args.list, "w") as listing:
            listing.write("kind\tinstance\tbase_master\teco_master\tbase_place\teco_place\n")
            for kind in KINDS:
                for name in changes[kind]:
                    before = base.get(name, ("-", None))
                    after = eco.get(name, ("-", None))
                    fields = [kind, name, before[0], after[0], place_text(before[1]), place_text(after[1])]
                    listing.write("\t".join(fields) + "\n")
        print(f"eco_changes: changed instances listed in {args.list}")

    for line in macro_changes:
        print(f"eco_changes: macro {line}")
    if macro_changes:
        print(f"eco_changes: FAILED, {len(macro_changes)} macros differ from the base")
        return 1
    if share >= args.limit:
        print(f"eco_changes: FAILED, {share:.2f}% of the standard cells changed, the limit is {args.limit}%")
        return 1
    print(f"eco_changes: passed, {share:.2f}% of the standard cells changed, under {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
