#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lib_changes.py
# Largest change of each arc group between two Liberty views
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def read_arcs(path):
    arcs = {}
    pin = None
    timing = None
    table = None
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
            if match:
                pin = match.group(1)
                continue
            if text.startswith("timing()") or text.startswith("timing ()"):
                timing = {}
                continue
            if timing is None:
                continue
            match = re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                timing[match.group(1)] = match.group(2)
                continue
            match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|'
                             r'fall_constraint)\s*\(', text)
            if match:
                table = match.group(1)
                values = []
                continue
            if table is not None:
                values.extend(float(number) for number in re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?',
                                                                     text.replace("values", "")))
                if text.startswith("}"):
                    key = (pin, timing.get("related_pin", ""), timing.get("timing_type", ""),
                           timing.get("sdf_cond", ""), table)
                    arcs[key] = values
                    table = None
    if not arcs:
        sys.exit(f"lib_changes: no timing tables in {path}")
    return arcs


def group_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()

    old = read_arcs(arguments.old)
    new = read_arcs(arguments.new)
    if set(old) != set(new):
        missing = sorted(set(old) ^ set(new))[:5]
        sys.exit(f"lib_changes: the views hold different arcs, for example {missing}")

    largest = {}
    for key, values in old.items():
        # The writer picks each table's load index from the port, so the
        # tables are compared at their smallest value, at the least slew and
        # load, which both indexes hold.
        change = min(new[key]) - min(values)
        group = (group_name(key[0]), key[1], key[2])
        if abs(change) >= abs(largest.get(group, 0.0)):
            largest[group] = change

    sys.stdout.reconfigure(errors="strict")
    print("# pin\trelated\ttiming_type\tchange_ns")
    for group, change in sorted(largest.items(), key=lambda item: -abs(item[1])):
        print(f"{group[0]}\t{group[1]}\t{group[2]}\t{change:+.3f}")


if __name__ == "__main__":
    main()
