#!/usr/bin/env python3
"""Rewire the partitions' scan inputs in a flat top netlist as the RTL connects them."""

import re
import sys

# The layout stitches top flops and lockup latches between the partitions, while the RTL chains the
# partitions directly (scan_in to the first, each scan_out to the next scan_in). With scan_en held
# low no partition reads its scan_in, so the copy for the equivalence check gets the RTL's wiring back.

if len(sys.argv) != 5:
    sys.exit("usage: restore_scan_inputs.py NETLIST MODULE PARTS WIDTH")

netlist_path, module, parts, width = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
text = open(netlist_path).read()

# Partition instances
instance_pattern = re.compile(r"^ *" + re.escape(module) + r" +(\S+) *\((.*?)\);", re.M | re.S)
instances = {match.group(1): match for match in instance_pattern.finditer(text)}
names = [f"u_part{index}" for index in range(parts)]
if sorted(instances) != sorted(names):
    sys.exit(f"expected instances {names} of {module}, found {sorted(instances)}")


def bus(body, pin):
    match = re.search(r"\." + pin + r"\(\{(.*?)\}\)", body, re.S)
    if not match:
        sys.exit(f"no concatenation on pin {pin}")
    bits = [bit.strip() for bit in match.group(1).split(",")]
    # An escaped name ends at white space
    bits = [bit + " " if bit.startswith("\\") else bit for bit in bits]
    if len(bits) != width or "" in bits:
        sys.exit(f"pin {pin} has {len(bits)} bits, expected {width}")
    return match, bits


# New scan_in of every partition
sources = {names[0]: [f"scan_in[{bit}]" for bit in reversed(range(width))]}
for index in range(1, parts):
    _, sources[names[index]] = bus(instances[names[index - 1]].group(2), "scan_out")

# Replace from the end, so that earlier offsets stay valid
edits = []
for name in names:
    instance = instances[name]
    pin, _ = bus(instance.group(2), "scan_in")
    start = instance.start(2) + pin.start(1)
    end = instance.start(2) + pin.end(1)
    edits.append((start, end, ",\n    ".join(sources[name])))

for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

sys.stdout.write(text)
