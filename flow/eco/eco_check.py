#!/usr/bin/env python3
"""An ECO's own targets, from the start and final DEF of a level: no clock gate added, no start cell
removed or moved, and every added cell one of the change's or a spare. Fill is left out."""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no COMPONENTS section")
    cells = {}
    for match in COMPONENT.finditer(text[start:end]):
        place = PLACEMENT.search(match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    if not cells:
        raise SystemExit(f"{path}: no component read")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--fill", nargs="+", default=["FILLER*", "DECAP*"], help="masters of fill cells")
    parser.add_argument("--clock-gate", default="ICG*", help="masters of clock gates")
    parser.add_argument("--added", nargs="+", required=True, help="name patterns that an added cell may have")
    args = parser.parse_args()

    def fill(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.fill)

    start = {name: cell for name, cell in components(args.start).items() if not fill(cell[0])}
    final = {name: cell for name, cell in components(args.final).items() if not fill(cell[0])}
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    moved = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    gates_start = sum(1 for master, _ in start.values() if fnmatch.fnmatch(master, args.clock_gate))
    gates_final = sum(1 for master, _ in final.values() if fnmatch.fnmatch(master, args.clock_gate))
    strangers = [name for name in added
                 if not any(fnmatch.fnmatch(name.replace("\\", ""), pattern) for pattern in args.added)]

    print(f"start cells {len(start)}, final cells {len(final)} (fill left out)")
    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    print(f"clock gates {gates_start} -> {gates_final}")
    faults = []
    if removed:
        faults.append(f"{len(removed)} start cells removed, first {removed[0]}")
    if moved:
        faults.append(f"{len(moved)} start cells moved, first {moved[0]}")
    if gates_final != gates_start:
        faults.append(f"clock gates changed from {gates_start} to {gates_final}")
    if strangers:
        faults.append(f"{len(strangers)} added cells outside the change and the spares, first {strangers[0]}")
    for fault in faults:
        print(f"miss: {fault}")
    print("ECO TARGETS PASS" if not faults else "ECO TARGETS FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
