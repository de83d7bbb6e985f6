#!/usr/bin/env python3
"""Static IR drop per rail summed over the partition and the top, from each level's sign-off reports."""
import argparse
import hashlib
import json
import os
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def level_drops(folder, layout, rails):
    """Drop in percent of the supply for each rail, as the sign-off measured it on this layout."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise LookupError(f"{report_path} is missing: the sign-off has not run on this level")
    with open(report_path) as source:
        report = json.load(source)
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        status = "not run" if check is None else check.get("status")
        texts = "; ".join(item.get("text", "") for item in (check or {}).get("items", []))
        raise LookupError(f"{report_path}: the IR check is {status}, so no drop was measured ({texts})")

    # The report must be of the layout that the other targets read
    recorded = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
    if digest(layout) not in recorded:
        raise LookupError(f"{report_path} was made on another layout than {layout}")

    drops = {}
    for rail in rails:
        if not os.path.isfile(os.path.join(folder, "ir", f"{rail}.voltage.csv")):
            raise LookupError(f"{folder}/ir/{rail}.voltage.csv is missing")
        items = [item for item in check.get("items", []) if re.fullmatch(rf"(.*/)?{re.escape(rail)}", item.get("name", ""))]
        values = [float(value) for item in items for value in re.findall(r"(-?[0-9.]+)\s*%", item.get("text", ""))[:1]]
        if len(values) != 1:
            raise LookupError(f"{report_path}: can't read the drop of {rail} from the IR check's items")
        drops[rail] = values[0]
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="the partition's sign-off folder")
parser.add_argument("--partition-def", required=True)
parser.add_argument("--partition-rails", required=True, nargs="+")
parser.add_argument("--top", required=True, help="the top's sign-off folder")
parser.add_argument("--top-def", required=True)
parser.add_argument("--top-rails", required=True, nargs="+")
parser.add_argument("--limit-pct", type=float, required=True, help="limit at the scaled power")
parser.add_argument("--power-scale", type=float, required=True, help="the limit's power over the measured peak power")
args = parser.parse_args()

drops = []
errors = []
for folder, layout, rails in ((args.partition, args.partition_def, args.partition_rails),
                              (args.top, args.top_def, args.top_rails)):
    try:
        drops.append(level_drops(folder, layout, rails))
    except LookupError as error:
        errors.append(str(error))
if errors:
    print("FAIL " + "; ".join(errors))
    sys.exit(1)
partition, top = drops

print(f"Static IR drop at peak power, from {args.partition} and {args.top}")
print(f"{'rail':<9} {'partition':>9} {'top':>7} {'sum':>7} {'x' + format(args.power_scale, 'g'):>7}")
missed = []
for rail in args.top_rails:
    total = partition.get(rail, 0.0) + top[rail]
    scaled = total * args.power_scale
    part_text = f"{partition[rail]:.2f}%" if rail in partition else "-"
    print(f"{rail:<9} {part_text:>9} {top[rail]:>6.2f}% {total:>6.2f}% {scaled:>6.2f}%")
    if scaled > args.limit_pct:
        missed.append(f"{rail} {scaled:.2f}%")
if missed:
    print(f"FAIL over {args.limit_pct:g}% at {args.power_scale:g} times peak power: {', '.join(missed)}")
    sys.exit(1)
print(f"PASS every rail within {args.limit_pct:g}% at {args.power_scale:g} times peak power")
