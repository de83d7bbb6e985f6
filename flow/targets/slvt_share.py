#!/usr/bin/env python3
"""SLVT share of the standard cells at each level and over the chiplet."""
import argparse
import sys


def read_census(path):
    census = {}
    with open(path) as source:
        for line in source:
            key, _, value = line.strip().partition(" ")
            census.setdefault(key, []).append(value)
    return census


def count(census, key):
    return int(census[key][0])


parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="census of the partition's final database")
parser.add_argument("--top", required=True, help="census of the top's final database")
parser.add_argument("--copies", type=int, required=True, help="partition instances at the top")
parser.add_argument("--limit-pct", type=float, required=True)
args = parser.parse_args()

levels = []
for name, path, copies in (("rsp_partition", args.partition, args.copies), ("hanley_rsp", args.top, 1)):
    census = read_census(path)
    if count(census, "count_unknown"):
        sys.exit(f"FAIL {path}: {count(census, 'count_unknown')} standard cells have no threshold in their name, "
                 f"for example {census['unknown_cell'][0]}")
    flavors = [count(census, f"count_cell_{flavor}") for flavor in ("R", "L", "SL")]
    levels.append((name, census["database"][0], copies, sum(flavors), flavors[2]))

print("Standard cells only: taps, fillers, decaps, register files and partitions are not counted.")
print(f"{'level':<15} {'copies':>6} {'cells':>9} {'SLVT':>8} {'share':>7}  database")
missed = []
for name, database, copies, cells, slvt in levels:
    share = 100.0 * slvt / cells
    print(f"{name:<15} {copies:>6} {cells:>9} {slvt:>8} {share:>6.2f}%  {database}")
    if share > args.limit_pct:
        missed.append(f"{name} {share:.2f}%")

cells = sum(copies * cells for _, _, copies, cells, _ in levels)
slvt = sum(copies * slvt for _, _, copies, _, slvt in levels)
share = 100.0 * slvt / cells
print(f"{'chiplet':<15} {'':>6} {cells:>9} {slvt:>8} {share:>6.2f}%")
if share > args.limit_pct:
    missed.append(f"chiplet {share:.2f}%")

if missed:
    print(f"FAIL SLVT share over {args.limit_pct:g}%: {', '.join(missed)}")
    sys.exit(1)
print(f"PASS SLVT share at most {args.limit_pct:g}% at each level and in total")
