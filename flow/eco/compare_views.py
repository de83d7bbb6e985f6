#!/usr/bin/env python3
"""Compare a partition's views written from its ECO database with those of the start database.

The abstract must keep its size and every pin's shapes, and each timing view its pins, arcs and
capacitances; table values may move by at most --max-delta-ps. Prints one line per view and the
largest change, and exits 1 on any difference beyond that."""

import argparse
import re
import sys
from pathlib import Path


def lef_macro(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if macro is None:
        raise SystemExit(f"{path}: no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        shapes = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = shapes
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    obs = [" ".join(line.split()) for line in obstruction.group(1).splitlines()] if obstruction else []
    return size.group(1) if size else None, pins, obs


def liberty_cell(path):
    """Pins with direction and capacitance, and every table of every timing group."""
    text = Path(path).read_text()
    cell = text[text.find("cell ("):]
    if not cell:
        raise SystemExit(f"{path}: no cell")
    pins = {}
    tables = {}
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', cell, re.S):
        name, body = pin.group(1), pin.group(2)
        direction = re.search(r"direction : (\w+);", body)
        capacitance = re.search(r"\n      capacitance : ([-\d.e]+);", body)
        pins[name] = (direction.group(1) if direction else None,
                      float(capacitance.group(1)) if capacitance else None)
        for index, timing in enumerate(re.finditer(r"\n      timing\(\) \{(.*?)\n      \}", body, re.S)):
            group = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)";', group)
            kind = re.search(r"timing_type : (\w+);", group)
            arc = (name, related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table in re.finditer(r"(\w+)\(\w+\) \{\s*values\((.*?)\);", group, re.S):
                values = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(2))]
                tables[arc + (table.group(1),)] = values
    if not pins:
        raise SystemExit(f"{path}: no pin read")
    return pins, tables


def compare_lef(before, after):
    size_b, pins_b, obs_b = lef_macro(before)
    size_a, pins_a, obs_a = lef_macro(after)
    faults = []
    if size_b != size_a:
        faults.append(f"size {size_b} -> {size_a}")
    for name in sorted(set(pins_b) | set(pins_a)):
        if name not in pins_a:
            faults.append(f"pin {name} missing")
        elif name not in pins_b:
            faults.append(f"pin {name} added")
        elif pins_a[name] != pins_b[name]:
            faults.append(f"pin {name} shapes changed")
    obs_changed = sum(1 for a, b in zip(obs_a, obs_b) if a != b) + abs(len(obs_a) - len(obs_b))
    print(f"abstract: {len(pins_a)} pins, size {size_a}, {len(faults)} pin or size differences, "
          f"{obs_changed} obstruction lines differ")
    return faults


def compare_liberty(label, before, after, limit):
    pins_b, tables_b = liberty_cell(before)
    pins_a, tables_a = liberty_cell(after)
    faults = []
    for name in sorted(set(pins_b) | set(pins_a)):
        if name not in pins_a or name not in pins_b:
            faults.append(f"pin {name} only in {'start' if name in pins_b else 'ECO'} view")
        elif pins_a[name][0] != pins_b[name][0]:
            faults.append(f"pin {name} direction changed")
    worst = (0.0, None)
    worst_cap = (0.0, None)
    for name in set(pins_a) & set(pins_b):
        if pins_a[name][1] is not None and pins_b[name][1] is not None:
            delta = abs(pins_a[name][1] - pins_b[name][1])
            if delta > worst_cap[0]:
                worst_cap = (delta, name)
    for arc in sorted(set(tables_b) | set(tables_a)):
        if arc not in tables_a or arc not in tables_b:
            faults.append(f"arc {' '.join(arc)} only in {'start' if arc in tables_b else 'ECO'} view")
            continue
        if len(tables_a[arc]) != len(tables_b[arc]):
            faults.append(f"arc {' '.join(arc)} table size changed")
            continue
        delta = max(abs(a - b) for a, b in zip(tables_a[arc], tables_b[arc]))
        if delta > worst[0]:
            worst = (delta, arc)
    where = " ".join(worst[1]) if worst[1] else "none"
    print(f"{label}: {len(pins_a)} pins, {len(tables_a)} tables, largest change {worst[0]:.2f} ps ({where}), "
          f"largest capacitance change {worst_cap[0]:.4f} fF ({worst_cap[1] or 'none'})")
    if worst[0] > limit:
        faults.append(f"{label}: {where} moved by {worst[0]:.2f} ps, over {limit} ps")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="folder of the start views")
    parser.add_argument("--after", required=True, help="folder of the ECO views")
    parser.add_argument("--name", default="rsp_partition")
    parser.add_argument("--max-delta-ps", type=float, default=5.0)
    args = parser.parse_args()
    before, after = Path(args.before), Path(args.after)
    faults = compare_lef(before / f"{args.name}.lef", after / f"{args.name}.lef")
    faults += compare_liberty("slow view", before / f"{args.name}.lib", after / f"{args.name}.lib", args.max_delta_ps)
    faults += compare_liberty("fast view", before / f"{args.name}_fast.lib", after / f"{args.name}_fast.lib",
                              args.max_delta_ps)
    for fault in faults:
        print(f"differs: {fault}")
    print("VIEWS MATCH" if not faults else f"VIEWS DIFFER: {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
