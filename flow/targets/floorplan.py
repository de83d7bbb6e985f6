#!/usr/bin/env python3
"""Partition utilization and the channels between the partitions at the top."""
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
parser.add_argument("--utilization-pct", type=float, required=True)
parser.add_argument("--tolerance-pct", type=float, required=True)
parser.add_argument("--channel-max-um", type=float, required=True)
args = parser.parse_args()
missed = []

# Utilization as the flow reports it: standard cells, taps and register files over the core
partition = read_census(args.partition)
x0, y0, x1, y1 = map(float, partition["core_box"][0].split())
core = (x1 - x0) * (y1 - y0)
used = sum(float(partition[f"area_{kind}_um2"][0]) for kind in ("cell", "tap", "macro"))
utilization = 100.0 * used / core
print(f"partition utilization {utilization:.2f}% ({used:.1f} um2 of cells, taps and register files "
      f"over a core of {core:.1f} um2), from {partition['database'][0]}")
low = args.utilization_pct - args.tolerance_pct
high = args.utilization_pct + args.tolerance_pct
if not low <= utilization < high:
    missed.append(f"utilization {utilization:.2f}% outside {low:g}% to {high:g}%")

# Channels: the gaps between neighbouring partition boxes along the row
top = read_census(args.top)
boxes = []
for line in top.get("partition_box", []):
    name, *corners = line.split()
    boxes.append((name, *map(float, corners)))
if len(boxes) != args.copies:
    sys.exit(f"FAIL found {len(boxes)} partition instances in {top['database'][0]}, expected {args.copies}")
boxes.sort(key=lambda box: box[1])
print(f"channels from {top['database'][0]}:")
for west, east in zip(boxes, boxes[1:]):
    if min(west[4], east[4]) <= max(west[2], east[2]):
        missed.append(f"{west[0]} and {east[0]} do not face each other")
        continue
    channel = east[1] - west[3]
    print(f"  {west[0]} to {east[0]}: {channel:.3f} um")
    if channel > args.channel_max_um:
        missed.append(f"channel {west[0]} to {east[0]} is {channel:.3f} um")

if missed:
    print("FAIL " + "; ".join(missed))
    sys.exit(1)
print(f"PASS utilization within {low:g}% to {high:g}%, every channel at most {args.channel_max_um:g} um")
