#!/usr/bin/env python3
"""Verdict of one target script from its output and exit status, against the listed misses."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("output")
parser.add_argument("status", type=int)
parser.add_argument("misses")
args = parser.parse_args()

# Rows: target name, a pattern (a regular expression without spaces) that every missed item must
# match, and the reason
rows = {}
with open(args.misses) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            sys.exit(f"FAIL {args.misses}:{number}: a row needs a target, a text and a reason")
        rows[fields[0]] = (fields[1], fields[2])

with open(args.output) as handle:
    text = handle.read()
fail_lines = [line for line in text.splitlines() if line.startswith("FAIL ")]

if args.name not in rows:
    sys.exit(args.status)

needle, reason = rows[args.name]
if args.status == 0:
    print(f"FAIL {args.name}: listed as a miss ({reason}), but met: remove its row from {args.misses}")
    sys.exit(1)
if len(fail_lines) != 1:
    print(f"FAIL {args.name}: the listed miss needs exactly one FAIL line in the output, found {len(fail_lines)}")
    sys.exit(1)
items = [item.strip() for item in fail_lines[0][len("FAIL "):].split(";")]
unlisted = [item for item in items if not re.search(needle, item)]
if unlisted:
    print(f"FAIL {args.name}: misses beyond the listed one: {'; '.join(unlisted)}")
    sys.exit(1)
print(f"LISTED MISS {args.name}: {len(items)} item(s) matching '{needle}': {reason}")
