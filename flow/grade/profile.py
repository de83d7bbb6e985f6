#!/usr/bin/env python3
"""Classes of the failing paths of profile sessions, with the threshold swaps' delay from the libraries."""
import argparse
import bisect
import collections
import glob
import gzip
import os
import re
import statistics
import sys

SUMMARY_KEYS = ("level", "mode", "corner", "clk_l2_period_ps", "setup_wns_ps", "setup_tns_ps",
                "hold_wns_ps", "hold_tns_ps")
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
POINT = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?(?:({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
CLOCK_PIN = re.compile(rf"^\s*({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
LABEL = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER})\s+(?:[v^]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock network delay "
                   r"\((?:propagated|ideal)\)|clock source latency|clock uncertainty|clock reconvergence pessimism|"
                   r"input external delay|output external delay|library setup time|library hold time|"
                   r"max_delay|min_delay|time borrowed from endpoint|time given to startpoint|data check setup time|"
                   r"data check hold time)$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?:\s+\((.*)\))?$")
CONTINUED = re.compile(r"^\s+\((.*)\)$")
FIXED = re.compile(r"^(Path Group: \S+|Path Type: (?:max|min)|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|-+|"
                   r"No paths found\.|)$")
BORROWING = re.compile(rf"^(?:\S+ (?:nominal )?pulse width|clock latency difference|library setup time|CRPR difference|"
                       r"(?:user )?max time borrow|actual time borrow|open edge uncertainty|open edge CRPR|"
                       rf"time given to startpoint)\s+{NUMBER}$")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = ("R", "L", "SL")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_summary(path):
    if not os.path.isfile(path):
        fail(f"no session summary {path}")
    summary = {}
    with open(path) as source:
        for line in source:
            key, _, value = line.strip().partition(" ")
            summary[key] = value
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        fail(f"{path} lacks {' '.join(missing)}")
    return summary


def read_paths(path):
    """Every path of a report_checks report in full format, as the points of its arrival section."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    paths = []
    current = None
    section = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.rstrip("\n")
            try:
                header = HEADER.match(line)
                if header:
                    if header.group(1) == "Startpoint":
                        current = {"start": header.group(2), "start_kind": header.group(3), "points": [],
                                   "latency": [], "labels": []}
                        paths.append(current)
                        section = "header"
                    else:
                        current["end"] = header.group(2)
                        current["end_kind"] = header.group(3)
                    continue
                continued = CONTINUED.match(line)
                if continued and section == "header":
                    key = "end_kind" if "end" in current else "start_kind"
                    current[key] = continued.group(1)
                    continue
                if FIXED.match(line):
                    if line.startswith("Fanout"):
                        section = "arrival"
                    continue
                # A latch endpoint adds its time borrowing after the slack
                if line == "Time Borrowing Information" and current is not None and section is None:
                    section = "borrowing"
                    continue
                if section == "borrowing" and BORROWING.match(line):
                    continue
                if current is None:
                    raise Unreadable()
                total = TOTAL.match(line)
                if total:
                    current.setdefault(total.group(2).replace(" ", "_"), float(total.group(1)))
                    section = "required" if total.group(2) == "data arrival time" else "done"
                    continue
                slack = SLACK.match(line)
                if slack:
                    current["slack"] = float(slack.group(1))
                    section = None
                    continue
                label = LABEL.match(line)
                if label:
                    if label.group(3).startswith("clock network delay"):
                        current["latency"].append(float(label.group(1)))
                    if label.group(3) == "clock reconvergence pessimism":
                        current["pessimism"] = float(label.group(1))
                    current["labels"].append((section, label.group(3), float(label.group(1) or 0.0)))
                    continue
                point = POINT.match(line)
                if point and section == "arrival":
                    fanout, cap, slew, delay, time, edge, pin, cell = point.groups()
                    current["points"].append({"pin": pin, "cell": cell, "delay": float(delay), "time": float(time),
                                              "slew": float(slew) if slew else None,
                                              "cap": float(cap) if cap else None, "edge": edge})
                    continue
                if (point or CLOCK_PIN.match(line)) and section == "required":
                    continue
                raise Unreadable()
            except (Unreadable, KeyError, TypeError):
                fail(f"cannot read line {number} of {path}: {line!r}")
    for found in paths:
        if "slack" not in found or not found["points"]:
            fail(f"{path}: path from {found['start']} has no points or no slack")
    return paths


def instance_of(pin, cell):
    if cell in ("in", "out"):
        return pin
    return pin.rsplit("/", 1)[0]


def unit_of(name, session_level):
    """Level and unit of an instance or port name. Alone, every name is the partition's; flat, the
    partition's names carry their instance."""
    level = "partition" if session_level == "rsp_partition" else "top"
    partition = re.match(r"^(u_part\d+)/(.*)$", name)
    if partition:
        level, name = "partition", partition.group(2)
    if level == "partition":
        for pattern, unit in ((r"u_walker\.", "walker"), (r"u_table\.", "flush table"), (r"u_tracker\.", "tracker"),
                              (r"^g_slice\[", "slice"), (r"^u_ctrl\.", "partition control"),
                              (r"^clockgate", "clock gate"),
                              (r"^slc_", "slice port"), (r"^(prm_|cfg_|rst_l2_n)", "band port"),
                              (r"^scan_", "scan port")):
            if re.search(pattern, name):
                return level, unit
        return level, "partition other"
    for pattern, unit in ((r"^u_band\.", "band"), (r"^u_collector\.", "collector"), (r"^u_peer\.u_bcast\.", "bcast"),
                          (r"^u_peer\.", "peer region"), (r"^u_fence\.", "fence"), (r"^u_regs\.", "regs"),
                          (r"^u_ahb\.", "AHB bridge"), (r"^u_sync_if\.", "sync port"), (r"^u_pwr\.", "power control"),
                          (r"^u_(l2|fab)_reset\.", "reset"), (r"^slc_", "slice port"), (r"^sync_", "sync port"),
                          (r"^peer_", "peer port"), (r"^ahb_", "AHB port"), (r"^scan_", "scan port"),
                          (r"^clockgate", "clock gate")):
        if re.search(pattern, name):
            return level, unit
    return level, "top other"


def group_of(name):
    """A register or port group: the name without its partition, slice, indices and flop suffix."""
    name = re.sub(r"^u_part\d+/", "", name)
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"^g_slice\[\d+\]\.u_slice\.", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"\.g_\w+\.", ".", name)


def profile(found):
    """Depth, delays and thresholds of one path from its arrival points."""
    points = found["points"]
    first = points[0]
    start_instance = instance_of(first["pin"], first["cell"])
    if not (first["pin"] == found["start"] or start_instance == found["start"]):
        fail(f"path from {found['start']}: first point {first['pin']} is not the start point")
    last = points[-1]
    cells = []
    wire = 0.0
    hold_buffers = 0.0
    launch = 0.0
    previous = start_instance
    for point in points[1:]:
        instance = instance_of(point["pin"], point["cell"])
        if instance == previous:
            if instance == start_instance:
                launch += point["delay"]
            else:
                cells.append((point, instance))
                if re.search(r"(^|[./])hold\d+$", instance):
                    hold_buffers += point["delay"]
        else:
            wire += point["delay"]
        previous = instance
    data = found["data_arrival_time"] - first["time"] + first["delay"]
    # Heavy stages drive 10 fF or more, which at these sizes is long wire or high fanout. A run is the
    # longest chain of AND gates one after the other, the mark of a ripple.
    heavy = sum(point["delay"] for point, _ in cells if point["cap"] is not None and point["cap"] >= 10)
    run = run_delay = best = best_delay = 0
    for point, _ in cells:
        if point["cell"].startswith("AND"):
            run += 1
            run_delay += point["delay"]
            if run > best:
                best, best_delay = run, run_delay
        else:
            run = run_delay = 0
    thresholds = collections.Counter()
    for point, _ in cells:
        match = THRESHOLD.search(point["cell"])
        thresholds[match.group(1) if match else "other"] += 1
    latency = found["latency"]
    skew = None
    if len(latency) == 2:
        skew = latency[1] - latency[0] + found.get("pessimism", 0.0)
    return {"depth": len(cells), "data": data, "wire": wire, "wire_share": wire / data if data > 0 else 0.0,
            "heavy_share": heavy / data if data > 0 else 0.0, "run": best, "run_delay": best_delay,
            "launch": launch, "thresholds": thresholds, "cells": cells, "hold_buffers": hold_buffers,
            "start_cell": first["cell"] if first["cell"] != "in" else "port",
            "end_cell": last["cell"] if last["cell"] != "out" else "port",
            "skew": skew}


# A log-depth prefix over 64 bits is six levels of two-input gates, against the run's one gate per bit
PREFIX_LEVELS = 6
RIPPLE_RUN = 8


def prefix_gain(found):
    if found["run"] < RIPPLE_RUN:
        return 0.0
    return found["run_delay"] * (1 - PREFIX_LEVELS / found["run"])


def end_name(found):
    """The end point, or the pin of a partition's timing view where the path ends in one."""
    last = found["points"][-1]
    if last["cell"] == "rsp_partition":
        return last["pin"]
    return found["end"]


def path_class(found, session_level):
    start_level, start_unit = unit_of(found["start"], session_level)
    end_level, end_unit = unit_of(end_name(found), session_level)
    level = start_level if start_level == end_level else f"{start_level} to {end_level}"
    return f"{level}: {start_unit} to {end_unit}"


# Libraries: cell delay tables of every timing arc, for the threshold swaps
class Table:
    def __init__(self, slews, loads, values):
        self.slews, self.loads, self.values = slews, loads, values

    def at(self, slew, load):
        def bracket(axis, value):
            index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        row, row_fraction = bracket(self.slews, slew)
        column, column_fraction = bracket(self.loads, load)
        corner = [[self.values[row + i][column + j] for j in (0, 1)] for i in (0, 1)]
        top = corner[0][0] + (corner[0][1] - corner[0][0]) * column_fraction
        bottom = corner[1][0] + (corner[1][1] - corner[1][0]) * column_fraction
        return top + (bottom - top) * row_fraction


def read_libraries(files, wanted):
    """{cell: {(input pin, output pin, edge): Table}} for the cells named in wanted."""
    tables = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\)", text):
            name = match.group(1)
            if name not in wanted:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            arcs = {}
            for pin in re.finditer(r"\n\s*pin \((\w+)\)", body):
                pin_end = body.find("\n    pin (", pin.end())
                pin_body = body[pin.end():pin_end if pin_end > 0 else len(body)]
                for timing in re.finditer(r'related_pin : "(\w+)";(.*?)(?=related_pin|\Z)', pin_body, re.S):
                    for edge, kind in (("^", "cell_rise"), ("v", "cell_fall")):
                        table = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                                          r'\s*values \((.*?)\);', timing.group(2), re.S)
                        if table:
                            rows = re.findall(r'"([^"]+)"', table.group(3))
                            arcs[(timing.group(1), pin.group(1), edge)] = Table(
                                [float(v) for v in table.group(1).split(",")],
                                [float(v) for v in table.group(2).split(",")],
                                [[float(v) for v in row.split(",")] for row in rows])
            tables[name] = arcs
    return tables


def swapped(cell, threshold):
    return THRESHOLD.sub(f"_ASAP7_75t_{threshold}", cell)


def arc_delay(tables, cell, input_point, output_point):
    arcs = tables.get(cell)
    if not arcs:
        return None
    input_pin = input_point["pin"].rsplit("/", 1)[1]
    output_pin = output_point["pin"].rsplit("/", 1)[1]
    table = arcs.get((input_pin, output_pin, output_point["edge"]))
    if table is None or input_point["slew"] is None or output_point["cap"] is None:
        return None
    return table.at(input_point["slew"], output_point["cap"])


def swap_gain(found, tables, target):
    """Delay saved on a path by moving its combinational cells to one threshold, scaled from the reported
    delay by the libraries' ratio at the reported slew and load."""
    points = found["points"]
    gain = 0.0
    for index, point in enumerate(points):
        if index == 0 or point["cell"] in ("in", "out"):
            continue
        previous = points[index - 1]
        if instance_of(previous["pin"], previous["cell"]) != instance_of(point["pin"], point["cell"]):
            continue
        if instance_of(point["pin"], point["cell"]) == instance_of(points[0]["pin"], points[0]["cell"]):
            continue
        match = THRESHOLD.search(point["cell"])
        if not match or THRESHOLDS.index(match.group(1)) >= THRESHOLDS.index(target):
            continue
        own = arc_delay(tables, point["cell"], previous, point)
        other = arc_delay(tables, swapped(point["cell"], target), previous, point)
        if own is None or other is None or own <= 0:
            fail(f"no library arc for {point['cell']} {previous['pin']} to {point['pin']}")
        gain += point["delay"] * (1 - other / own)
    return gain


def table(headings, rows):
    widths = [max(len(str(row[i])) for row in [headings] + rows) for i in range(len(headings))]
    lines = ["  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [headings] + rows]
    return "\n".join([lines[0], "  ".join("-" * width for width in widths)] + lines[1:])


def mix(counter):
    total = sum(counter.values())
    if not total:
        return "-"
    return "/".join(f"{100 * counter[key] / total:.0f}" for key in ("R", "L", "SL"))


def most_common(values):
    counted = collections.Counter(values).most_common(2)
    return ", ".join(f"{name} {count}" for name, count in counted)


# Followed endpoints: a run's failing setup endpoints, timed again on other layouts
FOLLOW_FIELDS = 10


def read_gated(netlist):
    """{clock gate instance: the flops and gates behind it}, through the tree's buffers and inverters."""
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    with open(netlist) as source:
        text = source.read()
    gates = {}
    users = collections.defaultdict(list)
    buffers = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.M | re.S):
        cell, instance, body = match.groups()
        instance = instance.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if cell.startswith("ICG"):
            gates[instance] = pins.get("GCLK")
        if "CLK" in pins:
            users[pins["CLK"]].append(instance)
        elif re.match(r"(BUF|INV|CKINV|HB)", cell) and "A" in pins and "Y" in pins:
            buffers[pins["A"]].append(pins["Y"])
    gated = {}
    for gate, net in gates.items():
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            found += users[current]
            pending += buffers[current]
        gated[gate] = tuple(sorted(found))
    return gated


def follow_pin(found, session, netlists):
    """The endpoint pin of a path on the other layouts. A clock gate is found by the registers it gates,
    because synthesis numbers the gates afresh."""
    last = found["points"][-1]
    if not last["cell"].startswith("ICG"):
        return last["pin"]
    instance, pin = last["pin"].rsplit("/", 1)
    prefix, own = "", instance
    partition = re.match(r"^(u_part\d+/)(.*)$", instance)
    if partition:
        prefix, own = partition.groups()
        level = "partition"
    else:
        level = "partition" if session.startswith("partition") else "top"
    before, after = netlists[level]
    registers = before.get(own)
    if not registers:
        fail(f"{session}: clock gate {own} gates nothing in the earlier netlist")
    matches = after.get(registers, [])
    if len(matches) != 1:
        fail(f"{session}: {len(matches)} clock gates gate the registers of {own}")
    return f"{prefix}{matches[0]}/{pin}"


def write_follow(sessions, netlist_files, path):
    netlists = {}
    for level, before, after in (("partition", *netlist_files[:2]), ("top", *netlist_files[2:])):
        gates = collections.defaultdict(list)
        for gate, gated in read_gated(after).items():
            gates[gated].append(gate)
        netlists[level] = (read_gated(before), gates)
    with open(path, "w") as target:
        for name, summary, setup, _, _ in sessions:
            for found in setup:
                counts = found["thresholds"]
                fields = [name, path_class(found, summary["level"]), found["points"][-1]["pin"],
                          follow_pin(found, name, netlists), f"{found['slack']:.2f}", str(found["depth"])]
                fields += [str(counts[key]) for key in ("R", "L", "SL", "other")]
                target.write("\t".join(fields) + "\n")


def read_follow(path, names):
    """{session: [(class, earlier pin, pin, slack, depth, thresholds)]} from a list made by write_follow."""
    if not os.path.isfile(path):
        fail(f"no list of followed endpoints {path}")
    followed = collections.defaultdict(list)
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            fields = raw.rstrip("\n").split("\t")
            try:
                if len(fields) != FOLLOW_FIELDS or fields[0] not in names or not all(fields[1:4]):
                    raise ValueError
                counts = collections.Counter(dict(zip(("R", "L", "SL", "other"), map(int, fields[6:]))))
                followed[fields[0]].append((fields[1], fields[2], fields[3], float(fields[4]), int(fields[5]), counts))
            except ValueError:
                fail(f"cannot read line {number} of {path}: {raw.rstrip()!r}")
    return followed


def report_follow(sessions, root, followed):
    for name, _, _, _, _ in sessions:
        if name not in followed:
            continue
        paths = {}
        for found in read_paths(os.path.join(root, name, "setup_followed.rpt")):
            found.update(profile(found))
            pin = found["points"][-1]["pin"]
            if pin not in paths or found["slack"] < paths[pin]["slack"]:
                paths[pin] = found
        classes = collections.defaultdict(list)
        for key, _, pin, slack, depth, counts in followed[name]:
            if pin not in paths:
                fail(f"{name}: no path to followed endpoint {pin}")
            classes[key].append((slack, depth, counts, paths[pin]))
        print(f"\n{name}: the earlier run's failing setup endpoints by class, timed again")
        rows = []
        for key, members in sorted(classes.items(), key=lambda item: sum(member[0] for member in item[1])):
            before = min(members, key=lambda member: member[0])
            after = min(members, key=lambda member: member[3]["slack"])[3]
            rows.append([key, len(members), f"{before[0]:.1f}", f"{sum(member[0] for member in members):.0f}",
                         f"{after['slack']:.1f}", sum(1 for member in members if member[3]["slack"] < 0),
                         f"{statistics.median(member[3]['slack'] for member in members):.1f}",
                         before[1], after["depth"], mix(before[2]), mix(after["thresholds"]),
                         group_of(end_name(after))])
        print(table(["class", "count", "WNS before", "TNS before", "WNS after", "failing", "median after",
                     "depth before", "depth after", "R/L/SL % before", "R/L/SL % after", "worst endpoint after"],
                    rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder holding one session folder each")
    parser.add_argument("--sessions", required=True, nargs="+")
    parser.add_argument("--libs", nargs="*", default=[], help="slow-corner cell libraries of every threshold")
    parser.add_argument("--follow-out", help="write the failing setup endpoints of the sessions to this list")
    parser.add_argument("--netlists", nargs=4, metavar="NETLIST",
                        help="partition and top netlists of these sessions and of the layouts to follow them on")
    parser.add_argument("--follow", help="list of an earlier run's endpoints, timed again in these sessions")
    args = parser.parse_args()
    if args.follow_out and not args.netlists:
        parser.error("--follow-out needs --netlists")

    sessions = []
    for name in args.sessions:
        folder = os.path.join(args.root, name)
        summary = read_summary(os.path.join(folder, "summary.txt"))
        setup = read_paths(os.path.join(folder, "setup_failing.rpt"))
        hold = read_paths(os.path.join(folder, "hold_failing.rpt"))
        focus = {}
        for report in sorted(glob.glob(os.path.join(folder, "focus_*.rpt"))):
            focus[os.path.basename(report)[6:-4]] = read_paths(report)
        if not focus:
            fail(f"{folder} has no focus reports")
        if float(summary["setup_wns_ps"]) < 0 and not setup:
            fail(f"{name}: setup WNS {summary['setup_wns_ps']} ps but no failing path reported")
        if float(summary["hold_wns_ps"]) < 0 and not hold:
            fail(f"{name}: hold WNS {summary['hold_wns_ps']} ps but no failing path reported")
        for found in setup + hold + [path for paths in focus.values() for path in paths]:
            found.update(profile(found))
        sessions.append((name, summary, setup, hold, focus))

    if args.follow_out:
        write_follow(sessions, args.netlists, args.follow_out)
        return
    followed = read_follow(args.follow, args.sessions) if args.follow else {}

    print("Sessions")
    rows = []
    for name, summary, setup, hold, _ in sessions:
        rows.append([name, summary["clk_l2_period_ps"], summary["setup_wns_ps"], summary["setup_tns_ps"], len(setup),
                     summary["hold_wns_ps"], summary["hold_tns_ps"], len(hold)])
    print(table(["session", "period", "setup WNS", "TNS", "endpoints", "hold WNS", "TNS", "endpoints"], rows))

    wanted = set()
    for _, _, setup, _, focus in sessions:
        for found in setup + [path for paths in focus.values() for path in paths]:
            for point, _ in found["cells"]:
                if THRESHOLD.search(point["cell"]):
                    wanted.update(swapped(point["cell"], threshold) for threshold in ("R", "L", "SL"))
    tables = read_libraries(args.libs, wanted) if args.libs else {}

    for name, summary, setup, hold, focus in sessions:
        for side, paths in (("setup", setup), ("hold", hold)):
            if not paths:
                continue
            classes = collections.defaultdict(list)
            for found in paths:
                classes[path_class(found, summary["level"])].append(found)
            print(f"\n{name}: failing {side} endpoints by class")
            rows = []
            for key, members in sorted(classes.items(), key=lambda item: sum(p["slack"] for p in item[1])):
                skews = [p["skew"] for p in members if p["skew"] is not None]
                row = [key, len(members), f"{min(p['slack'] for p in members):.1f}",
                       f"{sum(p['slack'] for p in members):.0f}",
                       f"{statistics.median(p['depth'] for p in members):.0f}",
                       f"{max(p['depth'] for p in members)}", f"{max(p['run'] for p in members)}",
                       f"{100 * statistics.mean(p['wire_share'] for p in members):.2f}",
                       f"{100 * statistics.mean(p['heavy_share'] for p in members):.0f}",
                       mix(sum((p["thresholds"] for p in members), collections.Counter())),
                       f"{statistics.mean(p['launch'] for p in members):.0f}",
                       f"{statistics.mean(skews):.0f}" if skews else "-",
                       f"{statistics.mean(p['hold_buffers'] for p in members):.0f}"]
                if tables and side == "setup":
                    for gain in (prefix_gain, lambda p: swap_gain(p, tables, "L"), lambda p: swap_gain(p, tables, "SL"),
                                 lambda p: prefix_gain(p) + swap_gain(p, tables, "SL")):
                        after = [p["slack"] + gain(p) for p in members]
                        row += [f"{min(after):.1f}", f"{sum(1 for value in after if value < 0)}"]
                rows.append(row)
            headings = ["class", "count", "WNS", "TNS", "depth", "max", "run", "wire %", "heavy %", "R/L/SL %",
                        "clk-q", "skew", "hold buf"]
            if tables and side == "setup":
                headings += ["prefix WNS", "left", "LVT WNS", "left", "SLVT WNS", "left", "both WNS", "left"]
            print(table(headings, rows))

            groups = collections.defaultdict(list)
            for found in paths:
                groups[(group_of(found["start"]), group_of(end_name(found)))].append(found)
            print(f"\n{name}: failing {side} endpoints by start and end group (worst 15 by TNS)")
            rows = []
            for (start, end), members in sorted(groups.items(), key=lambda item: sum(p["slack"] for p in item[1]))[:15]:
                rows.append([f"{start} to {end}", len(members), f"{min(p['slack'] for p in members):.1f}",
                             f"{sum(p['slack'] for p in members):.1f}",
                             f"{statistics.median(p['depth'] for p in members):.0f}",
                             f"{100 * statistics.mean(p['wire_share'] for p in members):.2f}",
                             most_common(p["start_cell"] for p in members),
                             most_common(p["end_cell"] for p in members)])
            print(table(["start to end", "count", "WNS", "TNS", "depth", "wire %", "start cell", "end cell"], rows))

            print(f"\n{name}: failing {side} endpoints by depth and by share of delay in heavy stages")
            depth_bins = collections.Counter(min(p["depth"] // 5 * 5, 25) for p in paths)
            heavy_bins = collections.Counter(min(int(p["heavy_share"] * 10) * 10, 50) for p in paths)
            print("depth " + ", ".join(f"{low}-{low + 4 if low < 25 else 'up'}: {count}"
                                       for low, count in sorted(depth_bins.items())))
            print("heavy % " + ", ".join(f"{low}-{low + 10 if low < 50 else 'up'}: {count}"
                                         for low, count in sorted(heavy_bins.items())))

        print(f"\n{name}: named paths, whether failing or not")
        rows = []
        slow = bool(tables) and summary["corner"] == "slow"
        for focus_name, paths in focus.items():
            for found in paths[:1]:
                row = [focus_name, group_of(found["start"]), group_of(end_name(found)), f"{found['slack']:.1f}",
                       found["depth"], found["run"], f"{found['run_delay']:.0f}", f"{found['data']:.0f}",
                       f"{found['launch']:.0f}", f"{100 * found['wire_share']:.2f}",
                       f"{100 * found['heavy_share']:.0f}", mix(found["thresholds"]),
                       f"{found['skew']:.0f}" if found["skew"] is not None else "-", f"{found['hold_buffers']:.0f}"]
                if slow:
                    row += [f"{prefix_gain(found):.0f}", f"{swap_gain(found, tables, 'L'):.0f}",
                            f"{swap_gain(found, tables, 'SL'):.0f}"]
                rows.append(row)
            if not paths:
                rows.append([focus_name, "none"])
        headings = ["path", "start", "end", "slack", "depth", "run", "run ps", "data", "clk-q", "wire %", "heavy %",
                    "R/L/SL %", "skew", "hold buf"]
        if slow:
            headings += ["prefix", "LVT", "SLVT"]
        print(table(headings, [row + ["-"] * (len(headings) - len(row)) for row in rows]))

    if tables:
        print("\nSlow-corner delay of the cell kinds on failing setup paths, R/L/SL (ps), at the reported slew and load")
        kinds = collections.defaultdict(lambda: {"R": [], "L": [], "SL": []})
        for _, summary, setup, _, _ in sessions:
            if summary["corner"] != "slow":
                continue
            for found in setup:
                points = found["points"]
                for index, point in enumerate(points[1:], 1):
                    previous = points[index - 1]
                    if (point, instance_of(point["pin"], point["cell"])) not in found["cells"]:
                        continue
                    if not THRESHOLD.search(point["cell"]):
                        continue
                    kind = THRESHOLD.sub("", point["cell"])
                    for threshold in ("R", "L", "SL"):
                        value = arc_delay(tables, swapped(point["cell"], threshold), previous, point)
                        if value is None:
                            fail(f"no library arc for {swapped(point['cell'], threshold)} at {point['pin']}")
                        kinds[kind][threshold].append(value)
        rows = []
        for kind, values in sorted(kinds.items(), key=lambda item: -len(item[1]["R"]))[:20]:
            r, l, sl = (statistics.mean(values[key]) for key in ("R", "L", "SL"))
            rows.append([kind, len(values["R"]), f"{r:.1f}", f"{l:.1f}", f"{sl:.1f}",
                         f"{100 * (r - l) / r:.0f}", f"{100 * (r - sl) / r:.0f}"])
        print(table(["cell", "arcs", "R", "L", "SL", "L saves %", "SL saves %"], rows))

    if followed:
        report_follow(sessions, args.root, followed)


if __name__ == "__main__":
    main()
