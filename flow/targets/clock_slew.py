#!/usr/bin/env python3
"""Clock slew at every pin of the clock network, where a constraint file limits it."""
import argparse
import csv
import os
import re
import sys

# Partition modes serve the top's modes of the same timing
MODE_SESSIONS = {"func": ("func", "peer_off"), "peer_off": ("peer_off",), "shift": ("shift",)}

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, nargs="+", help="constraint files, named LEVEL.MODE.sdc")
parser.add_argument("--root", required=True, help="flat timing sessions, one folder MODE_CORNER each")
parser.add_argument("--corners", required=True, nargs="+")
parser.add_argument("--top-level", default="hanley_rsp", help="level name of the top's constraint files")
args = parser.parse_args()

limits = []
for path in args.sdc:
    level, mode = os.path.basename(path).split(".")[:2]
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    for line in text.splitlines():
        if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
            values = [word for word in line.split()[1:] if re.fullmatch(r"[0-9.]+", word)]
            if len(values) != 1:
                sys.exit(f"FAIL {path}: can't read the limit of '{line.strip()}'")
            limits.append((path, level, mode, float(values[0])))

if not limits:
    print("not applicable: no constraint file limits the slew on clock paths (set_max_transition -clock_path) "
          f"among {' '.join(args.sdc)}")
    sys.exit(0)

missed = []
for path, level, mode, limit in limits:
    for session_mode in MODE_SESSIONS.get(mode, (mode,)):
        for corner in args.corners:
            table = os.path.join(args.root, f"{session_mode}_{corner}", "clock_slews.tsv")
            if not os.path.isfile(table):
                sys.exit(f"FAIL {table} is missing: the flat timing session did not finish")
            with open(table) as source:
                pins = [row for row in csv.DictReader(source, delimiter="\t")
                        if (row["level"] == "top") == (level == args.top_level)]
            if not pins:
                sys.exit(f"FAIL {table} holds no clock pin of {level}")
            worst = max(pins, key=lambda row: float(row["slew_ps"]))
            over = [row for row in pins if float(row["slew_ps"]) > limit]
            print(f"{level} {session_mode}/{corner}: {len(pins)} clock pins, worst {float(worst['slew_ps']):.1f} ps "
                  f"at {worst['pin']}, limit {limit:g} ps from {path}, {len(over)} over")
            if over:
                missed.append(f"{level} {session_mode}/{corner} {len(over)} pins over {limit:g} ps")

if missed:
    print("FAIL " + "; ".join(missed))
    sys.exit(1)
print("PASS every clock pin within its limit")
