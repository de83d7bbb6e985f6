#!/usr/bin/env python3
"""Clock insertion delay and skew of clk_l2 across both levels, from the flat timing sessions."""
import argparse
import csv
import math
import os
import sys

CLOCK = "clk_l2"
FUNCTIONAL_MODES = ("func", "peer_off")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def figures(values):
    return min(values), max(values), sum(values) / len(values)


def read_session(folder):
    summary = {}
    with open(os.path.join(folder, "summary.txt")) as source:
        for line in source:
            key, _, value = line.strip().partition(" ")
            summary[key] = value
    arrivals = {}
    stopped = []
    with open(os.path.join(folder, "clock_pins.tsv")) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row["clock"] != CLOCK:
                continue
            early, late = float(row["early_ps"]), float(row["late_ps"])
            if not (math.isfinite(early) and math.isfinite(late)):
                stopped.append(row["pin"])
                continue
            arrivals[row["pin"]] = (row["level"], row["kind"], (early + late) / 2)
    with open(os.path.join(folder, "path_ends.tsv")) as source:
        ends = list(csv.DictReader(source, delimiter="\t"))
    return summary, arrivals, stopped, ends


parser = argparse.ArgumentParser()
parser.add_argument("sessions", nargs="+", help="flat timing session folders, one per mode and corner")
parser.add_argument("--port-pct", type=float, required=True, help="port registers within this share of the period")
parser.add_argument("--port-ps", type=float, required=True, help="or within this many ps of the mean, if that is wider")
parser.add_argument("--level-skew-ps", type=float, required=True, help="the specification's skew budget between levels")
args = parser.parse_args()

missed = []
for folder in args.sessions:
    for name in ("summary.txt", "clock_pins.tsv", "path_ends.tsv"):
        if not os.path.isfile(os.path.join(folder, name)):
            sys.exit(f"FAIL {folder}/{name} is missing: the flat timing session did not finish")
    summary, arrivals, stopped, ends = read_session(folder)
    session = f"{summary['mode']}/{summary['corner']}"
    period = float(summary["clk_l2_period_ps"])

    # The register of each instance, so that path ends (data pins and outputs) find their clock pin
    flops = {}
    for pin, (level, kind, arrival) in arrivals.items():
        if kind == "flop":
            flops[instance_of(pin)] = (level, arrival)
    if not flops:
        sys.exit(f"FAIL {session}: no register on {CLOCK}")

    print(f"{session}: {CLOCK} arrival at register and register file clock pins (ps, midway between early and late)")
    if stopped:
        print(f"  {len(stopped)} clock pins get no {CLOCK} edge in this mode (a closed clock gate), "
              f"for example {stopped[0]}, and are left out")
    print(f"  {'level':<9} {'pins':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}")
    levels = sorted({level for level, _, _ in arrivals.values()}, key=lambda level: (level != "top", level))
    for level in ["all"] + levels:
        values = [arrival for pin_level, _, arrival in arrivals.values() if level in ("all", pin_level)]
        low, high, mean = figures(values)
        print(f"  {level:<9} {len(values):>6} {low:>7.1f} {high:>7.1f} {mean:>7.1f} {high - low:>7.1f}")

    # Port budgets in the flat session count from the mean over every register, macros left out
    flat_mean = figures([arrival for _, arrival in flops.values()])[2]
    level_means = {level: figures([arrival for flop_level, arrival in flops.values() if flop_level == level])[2]
                   for level in levels}
    port_bar = max(period * args.port_pct / 100, args.port_ps)
    port_flops = set()
    for row in ends:
        # Asynchronous inputs have a bound but no port budget, so their registers do not count
        if row["group"] != "port" or row["start_clock" if row["direction"] == "in" else "end_clock"] == "-":
            continue
        instance = instance_of(row["end"] if row["direction"] == "in" else row["start"])
        if instance in flops:
            port_flops.add(instance)
    if not port_flops:
        sys.exit(f"FAIL {session}: no register on a port path with a port budget")
    worst = max(port_flops, key=lambda instance: abs(flops[instance][1] - flat_mean))
    offset = flops[worst][1] - flat_mean
    print(f"  port registers: {len(port_flops)}, farthest {offset:+.1f} ps from the mean of {flat_mean:.1f} ps "
          f"({worst}), bar {port_bar:.1f} ps")
    if abs(offset) > port_bar:
        missed.append(f"{session} port register {worst} {offset:+.1f} ps from the mean")

    # Registers that meet across the partition pins: the pairs' skew, and each top register against
    # the mean of the partition it talks to
    pair_skew = {}
    band_offsets = []
    for row in ends:
        if row["group"] not in ("slice", "completion"):
            continue
        start, end = instance_of(row["start"]), instance_of(row["end"])
        if start in flops and end in flops:
            skew = flops[end][1] - flops[start][1]
            key = row["group"]
            if abs(skew) > abs(pair_skew.get(key, (0.0, ""))[0]):
                pair_skew[key] = (skew, f"{start} to {end}")
        top_side = start if row["direction"] == "in" else end
        if top_side in flops and flops[top_side][0] == "top":
            band_offsets.append((flops[top_side][1] - level_means[row["partition"]], top_side, row["partition"]))
    for group in ("slice", "completion"):
        if group in pair_skew:
            skew, pair = pair_skew[group]
            print(f"  {group} ports: largest skew between talking registers {skew:+.1f} ps ({pair})")
        else:
            print(f"  {group} ports: they join top ports straight to partition registers, which count "
                  f"among the port registers above")
    for level in levels:
        if level != "top":
            difference = level_means[level] - level_means["top"]
            print(f"  register mean {level} {level_means[level]:.1f} ps, top {level_means['top']:.1f} ps, "
                  f"difference {difference:+.1f} ps")
            if summary["mode"] in FUNCTIONAL_MODES and abs(difference) > args.level_skew_ps:
                missed.append(f"{session} {level} mean {difference:+.1f} ps from the top's")
    if not band_offsets:
        sys.exit(f"FAIL {session}: no top register found on the completion ports")
    offset, flop, partition = max(band_offsets, key=lambda item: abs(item[0]))
    print(f"  top registers on partition pins: farthest {offset:+.1f} ps from their partition's mean "
          f"({flop}, {partition}), budget {args.level_skew_ps:g} ps")
    if summary["mode"] in FUNCTIONAL_MODES and abs(offset) > args.level_skew_ps:
        missed.append(f"{session} {flop} {offset:+.1f} ps from the mean of {partition}")

if missed:
    print("FAIL " + "; ".join(missed))
    sys.exit(1)
print("PASS clock arrivals within the port bar and the skew budget between levels")
