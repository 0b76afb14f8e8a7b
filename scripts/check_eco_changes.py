"""Compares a level's ECO layout with its start layout, both as DEF, instance by instance.

usage: check_eco_changes.py START.def FINAL.def [--limit PERCENT]
"""

import argparse
import fnmatch
import re
import sys

CHECK = "eco_changes"
# Fill is taken out and put in again by the ECO, so it is no instance of either layout.
FILL = ("FILLER*", "DECAP*")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def stop(message):
    print(f"FAIL {CHECK} {message}")
    sys.exit(1)


def read_components(path):
    """Returns the design's name and its instances, each name with master, place and orientation."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        stop(f"{path} has no DESIGN or COMPONENTS section")

    instances = {}
    statements = [statement.strip() for statement in section.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(section.group(1)):
        stop(f"{path} declares {section.group(1)} components and lists {len(statements)}")
    for statement in statements:
        component = COMPONENT.match(statement)
        placement = PLACEMENT.search(component.group(3)) if component else None
        if not component or not placement:
            stop(f"{path}: unread component '{statement[:80]}'")
        name, master = component.group(1), component.group(2)
        if name in instances:
            stop(f"{path}: component {name} listed twice")
        status, x, y, orient = placement.groups()
        place = None if status == "UNPLACED" else (int(x), int(y), orient)
        instances[name] = (master, place)
    return design.group(1), instances


def is_fill(master):
    return any(fnmatch.fnmatch(master, pattern) for pattern in FILL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--limit", type=float, default=3.0, help="most instances moved, percent")
    args = parser.parse_args()

    start_design, start = read_components(args.start)
    final_design, final = read_components(args.final)
    if start_design != final_design:
        stop(f"{args.start} holds {start_design} and {args.final} holds {final_design}")
    start = {name: entry for name, entry in start.items() if not is_fill(entry[0])}
    final = {name: entry for name, entry in final.items() if not is_fill(entry[0])}
    if not start:
        stop(f"{args.start} holds no instance")

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = sorted(set(start) & set(final))
    resized = [name for name in kept if start[name][0] != final[name][0]]
    moved = [name for name in kept if start[name][1] != final[name][1]]

    total = len(start)
    print(f"{CHECK}: {start_design}, {args.start} against {args.final}")
    print(f"{CHECK}: an instance is every component of the DEF but fill ({', '.join(FILL)}), which the ECO "
          "removes and inserts again; taps, macros and partitions count")
    print(f"{CHECK}: {total} instances at the start, {len(final)} at the end")
    for label, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
        example = f", first {', '.join(names[:3])}" if names else ""
        print(f"{CHECK}: {len(names)} {label}, {100.0 * len(names) / total:.2f}% of the start{example}")

    share = 100.0 * len(moved) / total
    figure = (f"{start_design}: {len(moved)} of {total} instances moved, {share:.2f}% (limit {args.limit:g}%), "
              f"{len(added)} added, {len(resized)} resized, {len(removed)} removed")
    if share > args.limit:
        print(f"FAIL {CHECK} {figure}")
        sys.exit(1)
    print(f"PASS {CHECK} {figure}")


if __name__ == "__main__":
    main()
