#!/usr/bin/env python3
"""Port slack under the written constraints against the source constraints, level by mode by corner."""

import argparse
import math
import re
import sys
from pathlib import Path

FORBIDDEN = re.compile(r"^\s*(source|proc)\b|at_mean_arrival|mean_clock_arrival|/opt/signoff|sdc\.tcl")
LATENCY = re.compile(r"^# Port delays count from the clock arrival at each -reference_pin, whose latency in ps "
                     r"\(early/late\) is .*slow .*typical .*fast ")


def read_slack(path, problems):
    if not path.is_file():
        problems.append(f"{path}: missing")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "port\tdirection\tsetup_ps\thold_ps":
        problems.append(f"{path}: no header")
        return None
    match = re.fullmatch(r"ports (\d+)", lines[-1]) if len(lines) > 1 else None
    if not match:
        problems.append(f"{path}: cut short, no port count at the end")
        return None
    ports = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        name, direction, setup, hold = fields
        try:
            ports[name] = (direction, float(setup), float(hold))
        except ValueError:
            problems.append(f"{path}:{number}: unparsed slack in '{line}'")
    if len(ports) != int(match.group(1)):
        problems.append(f"{path}: {len(ports)} ports read, {match.group(1)} written")
    return ports


def check_log(path, problems):
    """Warnings and errors of the session while it read the constraints"""
    if not path.is_file():
        problems.append(f"{path}: missing")
        return
    inside = False
    seen = False
    for line in path.read_text().splitlines():
        if line.startswith("constraints begin "):
            inside = True
            seen = True
        elif line.startswith("constraints end "):
            inside = False
        elif inside and re.search(r"\[(WARNING|ERROR)|^Error|unparsed line", line):
            problems.append(f"{path}: {line.strip()}")
    if not seen:
        problems.append(f"{path}: the session never read its constraints")


def check_written(path, problems):
    if not path.is_file():
        problems.append(f"{path}: missing")
        return
    lines = path.read_text().splitlines()
    if not lines or not LATENCY.match(lines[0]):
        problems.append(f"{path}: the first line does not state the reference pins' latency")
    for number, line in enumerate(lines, start=1):
        if FORBIDDEN.search(line) and not line.startswith("#"):
            problems.append(f"{path}:{number}: '{line[:120]}' needs the sign-off installation")


def difference(source, written):
    """Slack difference in ps; an unconstrained port on one side only counts as infinite"""
    if math.isinf(source) or math.isinf(written) or abs(source) > 1e20 or abs(written) > 1e20:
        both_open = (math.isinf(source) or abs(source) > 1e20) and (math.isinf(written) or abs(written) > 1e20)
        return 0.0 if both_open else math.inf
    return written - source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source-root", type=Path, required=True)
    parser.add_argument("--written-root", type=Path, required=True)
    parser.add_argument("--sdc-root", type=Path, required=True)
    parser.add_argument("--case", action="append", required=True, help="LEVEL.MODE")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()

    problems = []
    print(f"{'level':<14} {'mode':<9} {'corner':<8} {'ports':>5} {'timed':>5} {'setup diff ps':>14} {'hold diff ps':>13}  "
          f"worst port")
    for case in arguments.case:
        level, mode = case.split(".")
        for corner in arguments.corners:
            check_written(arguments.sdc_root / level / f"{level}.{mode}.{corner}.sdc", problems)
            stem = f"{level}.{mode}.{corner}"
            check_log(arguments.source_root / f"{stem}.source.log", problems)
            check_log(arguments.written_root / f"{stem}.written.log", problems)
            source = read_slack(arguments.source_root / f"{stem}.source.tsv", problems)
            written = read_slack(arguments.written_root / f"{stem}.written.tsv", problems)
            if source is None or written is None:
                continue
            for name in sorted(set(source) ^ set(written)):
                side = "written" if name in source else "source"
                problems.append(f"{stem}: port {name} missing under the {side} constraints")
            worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
            timed = 0
            for name in sorted(set(source) & set(written)):
                timed += any(abs(value) < 1e20 for value in source[name][1:])
                for index, check in ((1, "setup"), (2, "hold")):
                    delta = difference(source[name][index], written[name][index])
                    if abs(delta) > abs(worst[check][0]):
                        worst[check] = (delta, name)
                    if abs(delta) > arguments.tolerance_ps:
                        problems.append(f"{stem}: port {name} {check} slack {source[name][index]:.2f} ps from the "
                                        f"source, {written[name][index]:.2f} ps written")
            port = worst["setup"][1] if abs(worst["setup"][0]) >= abs(worst["hold"][0]) else worst["hold"][1]
            print(f"{level:<14} {mode:<9} {corner:<8} {len(source):>5} {timed:>5} {worst['setup'][0]:>14.3f} "
                  f"{worst['hold'][0]:>13.3f}  {port}")

    if problems:
        for problem in problems[:40]:
            print(f"FAIL {problem}")
        if len(problems) > 40:
            print(f"FAIL and {len(problems) - 40} more")
        return 1
    print(f"PASS every port within {arguments.tolerance_ps} ps at every level, mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
