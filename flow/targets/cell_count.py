#!/usr/bin/env python3
"""Placed standard cells over both levels against the chiplet's estimate."""
import argparse
import sys


def read_census(path):
    census = {}
    with open(path) as source:
        for line in source:
            key, _, value = line.strip().partition(" ")
            census.setdefault(key, []).append(value)
    return census


parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="census of the partition's final database")
parser.add_argument("--top", required=True, help="census of the top's final database")
parser.add_argument("--copies", type=int, required=True, help="partition instances at the top")
parser.add_argument("--estimate", type=int, required=True)
parser.add_argument("--tolerance-pct", type=float, required=True)
parser.add_argument("--corrected", type=int, help="the specification's corrected estimate, printed for comparison")
args = parser.parse_args()

total = 0
print("Placed standard cells: taps, fillers, decaps, register files and partitions are not counted.")
print(f"{'level':<15} {'copies':>6} {'cells':>9}  database")
for name, path, copies in (("rsp_partition", args.partition, args.copies), ("hanley_rsp", args.top, 1)):
    census = read_census(path)
    if int(census["count_unknown"][0]):
        sys.exit(f"FAIL {path}: standard cells with no threshold in their name, for example {census['unknown_cell'][0]}")
    if int(census["count_unplaced"][0]):
        sys.exit(f"FAIL {path}: {census['count_unplaced'][0]} standard cells are not placed")
    cells = sum(int(census[f"count_cell_{flavor}"][0]) for flavor in ("R", "L", "SL"))
    print(f"{name:<15} {copies:>6} {cells:>9}  {census['database'][0]}")
    total += copies * cells

ratio = total / args.estimate
print(f"chiplet {total} cells, {ratio:.3f} of the estimate of {args.estimate}")
if args.corrected:
    print(f"against the corrected estimate of {args.corrected}: {total / args.corrected:.3f}")
low = args.estimate * (1 - args.tolerance_pct / 100)
high = args.estimate * (1 + args.tolerance_pct / 100)
if not low <= total <= high:
    print(f"FAIL {total} cells lie outside {low:.0f} to {high:.0f} ({args.tolerance_pct:g}% of {args.estimate})")
    sys.exit(1)
print(f"PASS {total} cells lie within {low:.0f} to {high:.0f} ({args.tolerance_pct:g}% of {args.estimate})")
