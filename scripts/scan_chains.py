#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Chain report against a stitched netlist
# ----------------------------------------------------------------------------
"""Reads the chain report of scan stitching (scan_chains.tsv and .lst) and a
stitched netlist, and writes the chain lengths for the shift testbench, one
hexadecimal word a chain in chain order:

    python3 scripts/scan_chains.py --report TSV --listing LST --netlist V --lengths OUT

The script exits 1 if the report lacks a chain of the netlist, if a chain's
listing disagrees with its length or ends, or if a flop of the netlist is in
no chain without being a pulse-gate register of a clock controller.
"""

import argparse
import re
import sys

FLOP = re.compile(r"^sky130_fd_sc_hd__(s?e?df[a-z]+)_[0-9]+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df[a-z]+_[0-9]+$")
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(")
SCAN_IN = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;")


def plain(name):
    """Instance name without the escapes of the layout database."""
    return name.replace("\\", "")


def read_report(path, problems):
    chains = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                problems.append(f"{path}: bad line: {line.strip()}")
                continue
            index, domain, length, first, last = fields
            index = int(index)
            if index in chains:
                problems.append(f"chain {index} is reported twice")
            chains[index] = (domain, int(length), plain(first), plain(last))
    return chains


def read_listing(path):
    listing = {}
    with open(path) as lines:
        for line in lines:
            if not line.strip():
                continue
            index, name = line.split(None, 1)
            listing.setdefault(int(index), []).append(plain(name.strip()))
    return listing


def read_netlist(path):
    width = 0
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_IN.match(line)
            if match:
                width = int(match.group(1)) + 1
                continue
            match = INSTANCE.match(line)
            if match and FLOP.match(match.group(1)):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return width, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lengths", required=True)
    args = parser.parse_args()

    problems = []
    chains = read_report(args.report, problems)
    listing = read_listing(args.listing)
    width, cells = read_netlist(args.netlist)

    # ------------------------------------------------------------ Chains ---
    if width == 0:
        problems.append(f"{args.netlist} has no scan_in port")
    for index in range(width):
        if index not in chains:
            problems.append(f"chain {index} is not in the chain report")
    for index in sorted(chains):
        if index >= width:
            problems.append(f"chain {index} has no scan_in port")
            continue
        domain, length, first, last = chains[index]
        flops = listing.get(index, [])
        if len(flops) != length:
            problems.append(f"chain {index}: {len(flops)} flops listed, {length} reported")
        elif flops[0] != first or flops[-1] != last:
            problems.append(f"chain {index}: listed ends {flops[0]} and {flops[-1]}, reported {first} and {last}")

    # ------------------------------------------------------------- Flops ---
    seen = {}
    for index, flops in listing.items():
        for name in flops:
            if name in seen:
                problems.append(f"{name} is in chains {seen[name]} and {index}")
            seen[name] = index
            cell = cells.get(name)
            if cell is None:
                problems.append(f"chain {index}: {name} is no flop of the netlist")
            elif not SCAN_FLOP.match(cell):
                problems.append(f"chain {index}: {name} is a {cell}, not a scan flop")
    for name, cell in sorted(cells.items()):
        if name in seen:
            continue
        if SCAN_FLOP.match(cell):
            problems.append(f"scan flop {name} is in no chain")
        elif "occ_" not in name:
            problems.append(f"flop {name} ({cell}) is not scanned")

    for problem in problems[:40]:
        print(f"SCAN FAIL {problem}")
    if len(problems) > 40:
        print(f"SCAN FAIL {len(problems) - 40} more problems")
    if problems:
        return 1

    # ------------------------------------------------------------ Lengths ---
    with open(args.lengths, "w") as lengths:
        for index in range(width):
            lengths.write(f"{chains[index][1]:x}\n")
    unscanned = len(cells) - len(seen)
    longest = max(chain[1] for chain in chains.values())
    print(f"Chain report: {width} chains, {len(seen)} flops, longest {longest}, "
          f"{unscanned} pulse-gate flops unscanned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
