#!/usr/bin/env python3
"""Setup and hold over the flat chiplet in every mode and corner, and the worst paths across the partition pins."""
import argparse
import os
import re
import sys

KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
        "slice_setup_wns_ps", "slice_hold_wns_ps", "completion_setup_wns_ps", "completion_hold_wns_ps")
HEADINGS = ("setup WNS", "TNS", "hold WNS", "TNS", "slice setup", "hold", "completion setup", "hold")
# Functional modes must have paths through every partition pin group
FUNCTIONAL_MODES = ("func", "peer_off")


def worst_paths(report, count):
    """Start, end and slack of the first paths of a report_checks report."""
    paths = []
    start = end = None
    with open(report) as source:
        for line in source:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            else:
                match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
                if match:
                    paths.append((start, end, float(match.group(1))))
                    if len(paths) == count:
                        break
    return paths


parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="folder holding one session folder MODE_CORNER each")
parser.add_argument("--modes", required=True, nargs="+")
parser.add_argument("--corners", required=True, nargs="+")
parser.add_argument("--paths", type=int, default=2, help="crossing paths to print per session, group and side")
args = parser.parse_args()

rows = []
missed = []
inputs = set()
unannotated = set()
for mode in args.modes:
    for corner in args.corners:
        folder = os.path.join(args.root, f"{mode}_{corner}")
        summary = {}
        path = os.path.join(folder, "summary.txt")
        if os.path.isfile(path):
            with open(path) as source:
                for line in source:
                    key, _, value = line.strip().partition(" ")
                    summary[key] = value
        absent = [key for key in KEYS if key not in summary]
        if absent:
            missed.append(f"{mode}/{corner} did not finish ({', '.join(absent)} missing from {path})")
            continue
        inputs.add(summary["inputs"])
        if summary.get("unannotated_loaded_drivers") != "0":
            missed.append(f"{mode}/{corner} has {summary.get('unannotated_loaded_drivers', 'an unknown number of')} "
                          f"loaded nets without parasitics (see {folder}/unannotated.txt)")
        unannotated.add(f"{summary.get('unannotated_drivers', '?')} ({summary.get('unannotated_loaded_drivers', '?')} on loaded nets)")
        figures = [None if summary[key] == "none" else float(summary[key]) for key in KEYS]
        rows.append((mode, corner, figures, folder))
        for key, value in zip(KEYS, figures):
            if value is None and mode in FUNCTIONAL_MODES:
                missed.append(f"{mode}/{corner} has no path for {key}")
            elif value is not None and value < 0:
                missed.append(f"{mode}/{corner} {key} {value:.1f}")

print("Flat timing of the top and four partitions from " + "; ".join(sorted(inputs)))
print(f"Drivers without parasitics: {' or '.join(sorted(unannotated))}")
print("Slack in ps. The slice and completion columns cover paths through those partition pins.")
print(f"{'mode':<9} {'corner':<6} " + " ".join(f"{heading:>{max(len(heading), 7)}}" for heading in HEADINGS))
for mode, corner, figures, _ in rows:
    cells = ["-" if value is None else f"{value:.1f}" for value in figures]
    print(f"{mode:<9} {corner:<6} " + " ".join(f"{cell:>{max(len(heading), 7)}}" for cell, heading in zip(cells, HEADINGS)))
for mode, corner, _, folder in rows:
    for group in ("slice", "completion"):
        for side in ("setup", "hold"):
            for start, end, slack in worst_paths(os.path.join(folder, f"crossing_{group}_{side}.rpt"), args.paths):
                print(f"  {mode}/{corner} {group} {side} {slack:7.1f} ps  {start} -> {end}")

if missed:
    print("FAIL " + "; ".join(missed))
    sys.exit(1)
print("PASS no negative slack in any mode or corner")
