#!/usr/bin/env python3
"""Scan chain descriptions of both levels against the chains that the scan shift simulation runs."""

import argparse
import re
import sys
from pathlib import Path

CHAIN = re.compile(r"chain (\d+) in (\S+) out (\S+) flops (\d+) inversions (\d+) parity (even|odd) segments (\d+) "
                   r"lockup_latches (\d+) buffers (\d+) inverters (\d+)")
SEGMENT = re.compile(r"segment (\d+) (\d+) clock (\S+)(?: partition (\S+)(?: partition_chain (\d+))?)? flops (\d+) "
                     r"inversions (\d+)")
LOCKUP = re.compile(r"lockup (\d+) (\d+) (\S+) (\S+) clock (\S+) x (-?[0-9.]+) y (-?[0-9.]+)")
GATE = re.compile(r"gate (\d+) (\d+) (\S+) (\S+) input (\S+) enable (\S+) x (-?[0-9.]+) y (-?[0-9.]+)")
OFF_CHAINS = re.compile(r"off_chains spare_flops (\d+) names (\S+) spares_on_chains (\d+) other_flops (\d+)")


def read_description(path, problems):
    """{chain: {fields, segments, lockups}} from a description, and the flops off the chains under the
    key "off"; every line must parse"""
    if not path.is_file():
        problems.append(f"{path}: missing")
        return {}
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path.name}:{number}"
        if match := OFF_CHAINS.fullmatch(line):
            spares, names, spares_chained, others = match.groups()
            chains["off"] = {"spares": int(spares), "names": names, "spares_chained": int(spares_chained),
                             "others": int(others)}
            continue
        if match := CHAIN.fullmatch(line):
            chain, scan_in, scan_out, flops, inversions, parity, segments, lockups, buffers, inverters = match.groups()
            chains[int(chain)] = {"in": scan_in, "out": scan_out, "flops": int(flops), "inversions": int(inversions),
                                  "parity": parity, "segments": int(segments), "lockups": int(lockups),
                                  "inverters": int(inverters), "segment_list": [], "lockup_list": [], "where": where}
            continue
        match = SEGMENT.fullmatch(line) or LOCKUP.fullmatch(line) or GATE.fullmatch(line)
        if not match:
            problems.append(f"{where}: unparsed line '{line}'")
            continue
        chain = int(match.group(1))
        if chain not in chains:
            problems.append(f"{where}: line for chain {chain} before its chain line")
            continue
        if line.startswith("segment"):
            _, _, clock, partition, partition_chain, flops, inversions = match.groups()
            chains[chain]["segment_list"].append({
                "clock": clock, "partition": partition,
                "partition_chain": None if partition_chain is None else int(partition_chain),
                "flops": int(flops), "inversions": int(inversions)})
        elif line.startswith("lockup"):
            chains[chain]["lockup_list"].append(match.group(3))
    return chains


def read_chain_report(path, problems):
    """Chain lengths as the stitching reported them, and the lockup latch count of the top"""
    if not path.is_file():
        problems.append(f"{path}: missing")
        return {}, 0
    lengths = {}
    latches = 0
    for line in path.read_text().splitlines():
        if match := re.match(r"chain (\d+) flops (\d+)", line):
            lengths[int(match.group(1))] = int(match.group(2))
            if found := re.search(r"lockup_latches (\d+)", line):
                latches += int(found.group(1))
        elif match := re.fullmatch(r"partition_lockup_latches (\d+)", line):
            latches += int(match.group(1))
        elif line.strip():
            problems.append(f"{path}: unparsed line '{line}'")
    return lengths, latches


def check_off_chains(name, chains, problems):
    """Spare flops stand outside the chains and are not counted in their lengths; every other flop is
    on a chain"""
    off = chains.pop("off", None)
    if off is None:
        problems.append(f"{name}: the description does not count the flops off the chains")
        return
    print(f"{name}: {off['spares']} spare flops ({off['names']}) stand outside the chains and are not counted")
    if off["spares_chained"]:
        problems.append(f"{name}: {off['spares_chained']} spare flops ({off['names']}) stand on a chain")
    if off["others"]:
        problems.append(f"{name}: {off['others']} flops that are not spares stand on no chain")


def check_level(name, chains, expected, problems):
    """Lengths and parity against the simulation, and the description against itself"""
    for chain in sorted(set(expected) - set(chains)):
        problems.append(f"{name}: chain {chain} is not described")
    for chain in sorted(set(chains) - set(expected)):
        problems.append(f"{name}: chain {chain} is described but not simulated")
    rows = []
    for chain in sorted(set(chains) & set(expected)):
        entry = chains[chain]
        length = expected[chain]
        # Each flop hands over from QN, so the simulation expects a chain to invert when its length is odd
        expected_parity = "odd" if length % 2 else "even"
        if entry["in"] != f"scan_in[{chain}]" or entry["out"] != f"scan_out[{chain}]":
            problems.append(f"{name}: chain {chain} runs from {entry['in']} to {entry['out']}")
        if entry["flops"] != length:
            problems.append(f"{name}: chain {chain} has {entry['flops']} flops, the simulation shifts {length}")
        if entry["parity"] != expected_parity:
            problems.append(f"{name}: chain {chain} parity is {entry['parity']}, the simulation expects "
                            f"{expected_parity} for {length} flops")
        if entry["parity"] != ("odd" if entry["inversions"] % 2 else "even"):
            problems.append(f"{name}: chain {chain} gives {entry['inversions']} inversions with parity {entry['parity']}")
        segments = entry["segment_list"]
        if len(segments) != entry["segments"]:
            problems.append(f"{name}: chain {chain} lists {len(segments)} segments of {entry['segments']}")
        if len(entry["lockup_list"]) != entry["lockups"]:
            problems.append(f"{name}: chain {chain} lists {len(entry['lockup_list'])} lockup latches of {entry['lockups']}")
        if sum(segment["flops"] for segment in segments) != entry["flops"]:
            problems.append(f"{name}: chain {chain} segments add up to {sum(s['flops'] for s in segments)} flops")
        inversions = sum(segment["inversions"] for segment in segments) + entry["inverters"]
        if inversions != entry["inversions"]:
            problems.append(f"{name}: chain {chain} segments and inverters add up to {inversions} inversions")
        rows.append((chain, length, entry["flops"], expected_parity, entry["parity"], entry["lockups"]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", type=Path, required=True, help="the partition's description")
    parser.add_argument("--top", type=Path, required=True, help="the top's description")
    parser.add_argument("--partition-report", type=Path, required=True)
    parser.add_argument("--top-report", type=Path, required=True)
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--partition-chains", type=int, required=True)
    arguments = parser.parse_args()

    problems = []
    partition = read_description(arguments.partition, problems)
    top = read_description(arguments.top, problems)
    check_off_chains("rsp_partition", partition, problems)
    check_off_chains("hanley_rsp", top, problems)
    partition_lengths, _ = read_chain_report(arguments.partition_report, problems)
    top_lengths, top_latches = read_chain_report(arguments.top_report, problems)

    # The simulation's lengths: the partition's report as it is, and at the top each chain through
    # the partitions at the copies times the partition's length
    expected_top = {chain: arguments.copies * length for chain, length in partition_lengths.items()}
    expected_top.update(top_lengths)

    results = []
    for name, chains, expected in (("rsp_partition", partition, partition_lengths), ("hanley_rsp", top, expected_top)):
        results += [(name, *row) for row in check_level(name, chains, expected, problems)]

    # Partition segments of the top against the partition's own description
    for chain, entry in sorted(top.items()):
        for segment in entry["segment_list"]:
            if segment["partition"] in (None, "-"):
                continue
            inner = partition.get(segment["partition_chain"])
            if inner is None:
                problems.append(f"hanley_rsp: chain {chain} passes partition chain {segment['partition_chain']}, "
                                f"which the partition does not describe")
            elif (segment["flops"], segment["inversions"]) != (inner["flops"], inner["inversions"]):
                problems.append(f"hanley_rsp: chain {chain} takes {segment['partition']} chain "
                                f"{segment['partition_chain']} as {segment['flops']} flops and "
                                f"{segment['inversions']} inversions, the partition describes {inner['flops']} "
                                f"and {inner['inversions']}")
        if chain < arguments.partition_chains:
            partitions = [segment["partition"] for segment in entry["segment_list"]]
            if len(partitions) != arguments.copies or "-" in partitions:
                problems.append(f"hanley_rsp: chain {chain} passes {partitions}")
    described_latches = sum(entry["lockups"] for entry in top.values())
    if described_latches != top_latches:
        problems.append(f"hanley_rsp: {described_latches} lockup latches described, {top_latches} stitched")

    print(f"{'level':<14} {'chain':>5} {'simulated':>9} {'described':>9} {'parity':>6} {'described':>9} {'lockups':>7}")
    for row in results:
        print(f"{row[0]:<14} {row[1]:>5} {row[2]:>9} {row[3]:>9} {row[4]:>6} {row[5]:>9} {row[6]:>7}")
    if not results:
        problems.append("no chain was compared")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    print(f"PASS {len(results)} chains: lengths and parity as the scan shift simulation expects")
    return 0


if __name__ == "__main__":
    sys.exit(main())
